// Registered half products of one complex multiplication.
module complex_multiplier #(
  parameter int A_WIDTH = 19,
  parameter int B_WIDTH = 18,
  parameter int LOW_WIDTH = 9,
  localparam int LOW_PRODUCT = A_WIDTH + LOW_WIDTH + 1,
  localparam int HIGH_PRODUCT = A_WIDTH + B_WIDTH - LOW_WIDTH
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    enable,
  input  logic signed [A_WIDTH-1:0]               a_re,
  input  logic signed [A_WIDTH-1:0]               a_im,
  input  logic signed [B_WIDTH-1:0]               b_re,
  input  logic signed [B_WIDTH-1:0]               b_im,
  output logic        [3:0][LOW_PRODUCT-1:0]      product_low,   // a x low bits of b, unsigned b part
  output logic        [3:0][HIGH_PRODUCT-1:0]     product_high   // a x high bits of b, weight 2^LOW_WIDTH
);

  // A full B_WIDTH product does not fit the clock period at the slow corner,
  // so each real product is split at LOW_WIDTH bits of b and the halves are
  // summed in the next stage. Product order: re*re, im*im, re*im, im*re.

  logic signed [A_WIDTH-1:0] left [4];
  logic signed [B_WIDTH-1:0] right [4];
  logic                      product_clk;

  assign left[0] = a_re;
  assign left[1] = a_im;
  assign left[2] = a_re;
  assign left[3] = a_im;
  assign right[0] = b_re;
  assign right[1] = b_im;
  assign right[2] = b_im;
  assign right[3] = b_re;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // HALF PRODUCTS
  always_ff @(posedge product_clk) begin
    for (int k = 0; k < 4; k++) begin
      product_low[k] <= LOW_PRODUCT'(left[k] * $signed({1'b0, right[k][LOW_WIDTH-1:0]}));
      product_high[k] <= HIGH_PRODUCT'(left[k] * $signed(right[k][B_WIDTH-1:LOW_WIDTH]));
    end
  end

endmodule
