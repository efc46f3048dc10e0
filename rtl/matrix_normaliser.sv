// Normalises the updated matrix to its shared exponent and applies the floor.
module matrix_normaliser (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              decide,          // every capped diagonal entry is registered
  input  logic              apply,           // every off-diagonal entry is registered
  input  logic [2:0][18:0]  diagonal,        // B[i][i] after the cap, non-negative
  input  logic [2:0]        capped,          // lane i hit the cap
  input  logic [2:0][37:0]  upper_scaled,    // B[i][j] = rshr(A[i][j] * IL, 16), order 01, 02, 12
  input  logic [2:0][37:0]  upper_held,      // A[i][j], kept for capped lanes
  input  logic [5:0]        exponent,        // E
  input  logic [9:0]        floor_value,     // F
  output logic [143:0]      matrix_fields,   // D[0..2] and O[i][j] of the new state word
  output logic [5:0]        exponent_next
);

  localparam int PAIR_ROW [3] = '{0, 0, 1};
  localparam int PAIR_COLUMN [3] = '{1, 2, 2};

  logic [18:0] largest;                  // OR of the diagonal entries
  logic        largest_found;
  logic [4:0]  largest_position;
  logic [3:0]  needed;
  logic [5:0]  headroom;
  logic        halve_next;
  logic [3:0]  shift_next;
  logic [5:0]  exponent_decided;
  logic        halve;
  logic [3:0]  shift;
  logic        decide_clk;
  logic        apply_clk;

  // The diagonal stays below 2^15 after a left shift, because every entry is
  // at most the largest and the shift stops at 16384.
  function automatic logic [15:0] scale_diagonal(input logic [18:0] x, input logic down,
                                                 input logic [3:0] amount, input logic [9:0] low);
    logic [18:0] value;
    value = down ? 19'((20'(x) + 20'd1) >> 1) : x << amount;
    return (value > 19'(low)) ? 16'(value) : 16'(low);
  endfunction

  function automatic logic [15:0] scale_upper(input logic signed [18:0] x, input logic down,
                                              input logic [3:0] amount);
    logic signed [33:0] value;
    value = down ? (34'(x) + 34'sd1) >>> 1 : 34'(x) <<< amount;
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // DECISION
  // bitlen of the largest diagonal entry is bitlen of the OR of all three,
  // which spares the comparators.
  assign largest = diagonal[0] | diagonal[1] | diagonal[2];

  bit_length #(
    .WIDTH  (19),
    .LEVELS (5)
  ) u_length (
    .value    (largest),
    .found    (largest_found),
    .position (largest_position)
  );

  // z = 15 - bitlen(m), used only while m < 16384
  assign needed = largest_found ? 4'(5'd14 - largest_position) : 4'd15;
  assign headroom = 6'd63 - exponent;

  always_comb begin
    halve_next = 1'b0;
    shift_next = '0;
    if (largest_found && largest_position >= 5'd15) begin
      halve_next = 1'b1;
    end else if ((!largest_found || largest_position < 5'd14) && exponent != 6'd63) begin
      shift_next = needed;
      if (headroom < 6'(needed)) begin
        shift_next = 4'(headroom);
      end
    end
  end

  assign exponent_decided = halve_next ? exponent - 6'd1 : exponent + 6'(shift_next);

  clock_gate u_decide_gate (
    .clk     (clk),
    .enable  (decide),
    .scan_en (scan_en),
    .gclk    (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    halve <= halve_next;
    shift <= shift_next;
    exponent_next <= exponent_decided;
  end

  // APPLICATION
  clock_gate u_apply_gate (
    .clk     (clk),
    .enable  (apply),
    .scan_en (scan_en),
    .gclk    (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    for (int i = 0; i < 3; i++) begin
      matrix_fields[16*i +: 16] <= scale_diagonal(diagonal[i], halve, shift, floor_value);
    end
    for (int p = 0; p < 3; p++) begin
      if (capped[PAIR_ROW[p]] || capped[PAIR_COLUMN[p]]) begin
        matrix_fields[48 + 32*p +: 16] <= scale_upper(upper_held[p][18:0], halve, shift);
        matrix_fields[64 + 32*p +: 16] <= scale_upper(upper_held[p][37:19], halve, shift);
      end else begin
        matrix_fields[48 + 32*p +: 16] <= scale_upper(upper_scaled[p][18:0], halve, shift);
        matrix_fields[64 + 32*p +: 16] <= scale_upper(upper_scaled[p][37:19], halve, shift);
      end
    end
  end

endmodule
