// Radix-4 divider for gm = floor(2^30 / xm), two quotient bits a cycle.
module reciprocal_unit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        start,        // xm is valid in this cycle
  input  logic [15:0] mantissa,     // xm, 32768 to 65535
  output logic [15:0] reciprocal    // gm, 16385 to 32768, nine cycles after start
);

  logic        busy;
  logic [2:0]  step;
  logic [15:0] divisor;
  logic [16:0] divisor_double;
  logic [17:0] divisor_triple;
  logic [15:0] remainder;           // always below the divisor
  logic [17:0] partial;
  logic [18:0] minus_one;
  logic [18:0] minus_two;
  logic [18:0] minus_three;
  logic [1:0]  digit;
  logic [15:0] remainder_next;
  logic        divide_clk;

  // ITERATION
  // The remainder starts at 2^14 and is shifted by two bits eight times,
  // which divides 2^30 with a 16-bit quotient.
  assign partial = {remainder, 2'b00};
  assign minus_one = {1'b0, partial} - {3'b000, divisor};
  assign minus_two = {1'b0, partial} - {2'b00, divisor_double};
  assign minus_three = {1'b0, partial} - {1'b0, divisor_triple};

  always_comb begin
    if (!minus_three[18]) begin
      digit = 2'd3;
      remainder_next = minus_three[15:0];
    end else if (!minus_two[18]) begin
      digit = 2'd2;
      remainder_next = minus_two[15:0];
    end else if (!minus_one[18]) begin
      digit = 2'd1;
      remainder_next = minus_one[15:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[15:0];
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  // DATAPATH
  clock_gate u_gate (
    .clk     (clk),
    .enable  (start | busy),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      divisor <= mantissa;
      divisor_double <= {mantissa, 1'b0};
      divisor_triple <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
      remainder <= 16'd16384;
      reciprocal <= '0;
    end else begin
      remainder <= remainder_next;
      reciprocal <= {reciprocal[13:0], digit};
    end
  end

endmodule
