// Decides one complex sample on its bit loading's constellation and returns the decision error.
module decision_slicer (
  input  logic [3:0]         bitload,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [15:0] error_i,
  output logic signed [15:0] error_q
);

  logic [3:0]         bits;
  logic               outline;          // odd b of 5 or more
  logic               corners;          // odd b of 3 or more
  logic               beyond_i;         // outside three quarters of full scale
  logic               beyond_q;
  logic               outer_i;          // outside half scale
  logic               outer_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic               corner;
  logic               move_i;
  logic               move_q;
  logic [15:0]        unit;
  logic signed [15:0] edge_offset;     // 2^14 - unit
  logic signed [15:0] edge_error_i;    // corner move
  logic signed [15:0] edge_error_q;
  logic signed [15:0] rim_error_i;     // outline
  logic signed [15:0] rim_error_q;

  // BITS PER AXIS
  assign bits    = 4'((5'(bitload) + 5'd1) >> 1);
  assign outline = bitload[0] && bitload >= 4'd5;
  assign corners = bitload[0] && bitload >= 4'd3;

  // OUTLINE AND CORNERS
  // Both limits stand at a fixed fraction of full scale for every bit
  // loading, so the top three sample bits tell whether an axis is beyond them.
  assign outer_i  = sample_i[15] ^ sample_i[14];
  assign outer_q  = sample_q[15] ^ sample_q[14];
  assign beyond_i = outer_i && sample_i[14] == sample_i[13];
  assign beyond_q = outer_q && sample_q[14] == sample_q[13];

  assign magnitude_i = sample_i[15] ? 16'(-sample_i) : 16'(sample_i);
  assign magnitude_q = sample_q[15] ? 16'(-sample_q) : 16'(sample_q);

  assign corner = corners && outer_i && outer_q;
  assign move_q = corner && magnitude_q <= magnitude_i;
  assign move_i = corner && !move_q;

  // DECISION ERROR
  // A limited axis has its decision at a fixed offset, so its error is a
  // sum that runs beside the magnitude compare, and the move selects it last
  // to keep the compare off the carry chain. The outline's decision lies
  // 8192 further out than the corner's, so its error needs only the top
  // three bits of the corner's error changed.
  assign unit        = 16'(17'h08000 >> bits);
  assign edge_offset = 16'sd16384 - $signed(unit);

  // Inside the limits the error is the sample's low bits with the cell
  // centre removed: invert the unit bit and sign-extend from it.
  function automatic logic signed [15:0] cell_error(input logic signed [15:0] sample,
                                                    input logic [3:0] width);
    logic signed [15:0] result;
    result = sample;
    if (width != 4'd0) begin
      for (int position = 0; position < 16; position++) begin
        if (position == 15 - int'(width)) begin
          result[position] = ~sample[position];
        end
        if (position > 15 - int'(width)) begin
          result[position] = ~sample[15 - int'(width)];
        end
      end
    end
    return result;
  endfunction

  assign edge_error_i = sample_i - (sample_i[15] ? -edge_offset : edge_offset);
  assign edge_error_q = sample_q - (sample_q[15] ? -edge_offset : edge_offset);
  assign rim_error_i  = {edge_error_i[15:13] + (sample_i[15] ? 3'd1 : 3'd7), edge_error_i[12:0]};
  assign rim_error_q  = {edge_error_q[15:13] + (sample_q[15] ? 3'd1 : 3'd7), edge_error_q[12:0]};

  always_comb begin
    if (move_i) begin
      error_i = edge_error_i;
    end else if (outline && beyond_i) begin
      error_i = rim_error_i;
    end else begin
      error_i = cell_error(sample_i, bits);
    end

    if (move_q) begin
      error_q = edge_error_q;
    end else if (outline && beyond_q) begin
      error_q = rim_error_q;
    end else begin
      error_q = cell_error(sample_q, bits);
    end
  end

endmodule
