// Gain multiply of one port's I and Q samples, rounded and saturated.
module lane_scaler (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         advance,      // loads the product, sum and result stages
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic [11:0]        gain,
  output logic signed [15:0] scaled_i,
  output logic signed [15:0] scaled_q
);

  logic               product_clk;
  logic               sum_clk;
  logic               result_clk;
  logic signed [6:0]  gain_low;
  logic signed [6:0]  gain_high;
  logic signed [21:0] product_low_i;
  logic signed [21:0] product_low_q;
  logic signed [21:0] product_high_i;
  logic signed [21:0] product_high_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // STAGE CLOCKS
  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (advance[0]),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (advance[1]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (advance[2]),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // PARTIAL PRODUCTS
  // The 12-bit gain is split into two 6-bit halves so that each product fits
  // in one cycle at the slow corner.
  assign gain_low  = {1'b0, gain[5:0]};
  assign gain_high = {1'b0, gain[11:6]};

  always_ff @(posedge product_clk) begin
    product_low_i  <= 22'(sample_i) * 22'(gain_low);
    product_low_q  <= 22'(sample_q) * 22'(gain_low);
    product_high_i <= 22'(sample_i) * 22'(gain_high);
    product_high_q <= 22'(sample_q) * 22'(gain_high);
  end

  // SUM AND ROUND
  assign sum_i = (28'(product_high_i) <<< 6) + 28'(product_low_i) + 28'sd512;
  assign sum_q = (28'(product_high_q) <<< 6) + 28'(product_low_q) + 28'sd512;

  always_ff @(posedge sum_clk) begin
    rounded_i <= 18'(sum_i >>> 10);
    rounded_q <= 18'(sum_q >>> 10);
  end

  // SATURATE
  always_ff @(posedge result_clk) begin
    scaled_i <= saturate(rounded_i);
    scaled_q <= saturate(rounded_q);
  end

endmodule
