// Position of the highest set bit, by a tree of two-way choices.
module bit_length #(
  parameter int WIDTH = 35,
  parameter int LEVELS = 6                        // 2^LEVELS >= WIDTH
) (
  input  logic [WIDTH-1:0]  value,
  output logic              found,                // value is not zero
  output logic [LEVELS-1:0] position              // highest set bit, bitlen(value) - 1
);

  localparam int SIZE = 1 << LEVELS;

  logic [SIZE-1:0]              padded;
  logic [LEVELS:0][SIZE-1:0]    node_found;
  logic [LEVELS:0][SIZE-1:0][LEVELS-1:0] node_position;

  assign padded = SIZE'(value);

  // Level l holds one node for every 2^l bits. A node takes the upper half's
  // position when the upper half has a set bit.
  always_comb begin
    node_found = '0;
    node_position = '0;
    for (int j = 0; j < SIZE; j++) begin
      node_found[0][j] = padded[j];
    end
    for (int l = 1; l <= LEVELS; l++) begin
      for (int j = 0; j < (SIZE >> l); j++) begin
        node_found[l][j] = node_found[l-1][2*j+1] | node_found[l-1][2*j];
        if (node_found[l-1][2*j+1]) begin
          node_position[l][j] = node_position[l-1][2*j+1] | (LEVELS'(1) << (l - 1));
        end else begin
          node_position[l][j] = node_position[l-1][2*j];
        end
      end
    end
  end

  assign found = node_found[LEVELS][0];
  assign position = node_position[LEVELS][0];

endmodule
