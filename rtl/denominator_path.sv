// Forms X = L + rshf(S, E + 10 - su), its mantissa xm and the shifts sx, sw and sp.
module denominator_path (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_n,
  input  logic               start,          // S is offered this cycle
  input  logic signed [34:0] quadratic,      // S
  input  logic [5:0]         exponent,       // E
  input  logic [4:0]         vector_shift,   // su
  input  logic [15:0]        lambda_value,   // L
  output logic               mantissa_valid, // xm is valid, three cycles after start
  output logic [15:0]        mantissa,       // xm, 32768 to 65535
  output logic signed [7:0]  tap_shift,      // sw = sx + E + 12 - su, from four cycles after start
  output logic signed [7:0]  rank_shift      // sp = sx + E + 25 - 2 su
);

  // S < 2^34, and left shifts reach 10 bits when su is 20 and E is 0.
  logic [43:0]       shifted;
  logic [43:0]       shifted_next;
  logic [44:0]       total;
  logic              total_found;
  logic [5:0]        total_position;
  logic [4:0]        mantissa_shift;
  logic [4:0]        mantissa_shift_next;
  logic [5:0]        stage_exponent;
  logic [4:0]        stage_shift;
  logic [5:0]        final_exponent;
  logic [4:0]        final_shift;
  logic signed [7:0] amount;
  logic [6:0]        amount_clipped;
  logic              sum_valid;
  logic              length_valid;
  logic              stage_clk;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      length_valid <= 1'b0;
      mantissa_valid <= 1'b0;
    end else begin
      sum_valid <= start;
      length_valid <= sum_valid;
      mantissa_valid <= length_valid;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (start | sum_valid | length_valid | mantissa_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // SHIFT OF S
  assign amount = 8'(exponent) + 8'sd20 - 8'(vector_shift);
  assign amount_clipped = (amount > 8'sd44) ? 7'd44 : 7'(amount);

  always_comb begin
    if (quadratic[34]) begin
      shifted_next = '0;
    end else begin
      shifted_next = {quadratic[33:0], 10'd0} >> amount_clipped;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (start) begin
      shifted <= shifted_next;
      stage_exponent <= exponent;
      stage_shift <= vector_shift;
    end
  end

  // SUM WITH L
  always_ff @(posedge stage_clk) begin
    if (sum_valid) begin
      total <= 45'(shifted) + 45'(lambda_value);
      final_exponent <= stage_exponent;
      final_shift <= stage_shift;
    end
  end

  // MANTISSA
  bit_length #(
    .WIDTH  (45),
    .LEVELS (6)
  ) u_length (
    .value    (total),
    .found    (total_found),
    .position (total_position)
  );

  // sx = bitlen(X) - 16, where X >= L keeps bitlen at 16 or more
  assign mantissa_shift_next = (total_found && total_position >= 6'd16) ? 5'(total_position - 6'd15) : 5'd0;

  always_ff @(posedge stage_clk) begin
    if (length_valid) begin
      mantissa <= 16'(total >> mantissa_shift_next);
      mantissa_shift <= mantissa_shift_next;
    end
  end

  // TAP AND RANK-ONE SHIFTS
  always_ff @(posedge stage_clk) begin
    if (mantissa_valid) begin
      tap_shift <= 8'(mantissa_shift) + 8'(final_exponent) + 8'sd12 - 8'(final_shift);
      rank_shift <= 8'(mantissa_shift) + 8'(final_exponent) + 8'sd25 - 8'({final_shift, 1'b0});
    end
  end

endmodule
