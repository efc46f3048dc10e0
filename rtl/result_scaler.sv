// Rounding shift of an accumulator result with an optional 18-bit clamp.
module result_scaler (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_n,
  input  logic               issue,     // value is valid in this cycle
  input  logic signed [34:0] value,
  input  logic signed [7:0]  shift,     // rshr shift, -11 to 113
  input  logic               clamp,     // clamp the result to -131072 .. 131071
  output logic signed [18:0] result     // two cycles after issue
);

  localparam int WIDE = 47;             // value with 12 fraction bits for left shifts up to 11

  logic                     round_valid;
  logic                     round_clamp;
  logic [5:0]               amount;
  logic signed [WIDE-1:0]   shifted;
  logic signed [19:0]       halved;     // value * 2^(1-shift), floored and saturated to 20 bits
  logic signed [19:0]       rounded;
  logic signed [19:0]       halved_rounded;
  logic                     shift_clk;
  logic                     round_clk;

  // rshr(x, s) = ((x >>> (s-1)) + 1) >>> 1, which also gives x << -s for
  // s <= 0, so one right shifter over x * 2^12 covers both directions.
  always_comb begin
    if (shift < -8'sd11) begin
      amount = 6'd0;
    end else if (shift > 8'sd36) begin
      amount = 6'd47;
    end else begin
      amount = 6'(shift + 8'sd11);
    end
  end

  assign shifted = $signed({value, 12'd0}) >>> amount;

  // A saturated value still rounds to beyond the 18-bit clamp.
  always_comb begin
    if (shifted > WIDE'(524287)) begin
      halved = 20'sd524287;
    end else if (shifted < -WIDE'(524288)) begin
      halved = -20'sd524288;
    end else begin
      halved = 20'(shifted);
    end
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= issue;
    end
  end

  // SHIFT STAGE
  clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    rounded <= halved;
    round_clamp <= clamp;
  end

  // ROUND AND CLAMP STAGE
  assign halved_rounded = 20'((21'(rounded) + 21'sd1) >>> 1);

  clock_gate u_round_gate (
    .clk     (clk),
    .enable  (round_valid),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (round_clamp && halved_rounded > 20'sd131071) begin
      result <= 19'sd131071;
    end else if (round_clamp && halved_rounded < -20'sd131072) begin
      result <= -19'sd131072;
    end else begin
      result <= 19'(halved_rounded);
    end
  end

endmodule
