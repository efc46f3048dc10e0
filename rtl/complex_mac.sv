// Complex multiply-accumulate unit with operand, product and accumulator stages.
module complex_mac #(
  parameter int A_WIDTH = 19,
  parameter int B_WIDTH = 18,
  parameter int LOW_WIDTH = 9,
  parameter int ACC_WIDTH = 35
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset_n,
  input  logic                        issue,        // operands below are loaded at the end of this cycle
  input  logic                        accumulate,   // add to the accumulator instead of starting from zero
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [ACC_WIDTH-1:0] acc_re,       // a * b (+ previous), two cycles after the multiply cycle
  output logic signed [ACC_WIDTH-1:0] acc_im
);

  localparam int LOW_PRODUCT = A_WIDTH + LOW_WIDTH + 1;
  localparam int HIGH_PRODUCT = A_WIDTH + B_WIDTH - LOW_WIDTH;

  logic                             multiply_valid;
  logic                             sum_valid;
  logic                             multiply_accumulate;
  logic                             sum_accumulate;
  logic signed [A_WIDTH-1:0]        operand_a_re;
  logic signed [A_WIDTH-1:0]        operand_a_im;
  logic signed [B_WIDTH-1:0]        operand_b_re;
  logic signed [B_WIDTH-1:0]        operand_b_im;
  logic [3:0][LOW_PRODUCT-1:0]      product_low;
  logic [3:0][HIGH_PRODUCT-1:0]     product_high;
  logic signed [ACC_WIDTH-1:0]      product [4];
  logic signed [ACC_WIDTH-1:0]      base_re;
  logic signed [ACC_WIDTH-1:0]      base_im;
  logic                             operand_clk;
  logic                             acc_clk;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      multiply_valid <= issue;
      sum_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_accumulate <= accumulate;
    sum_accumulate <= multiply_accumulate;
  end

  // OPERANDS
  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a_re <= a_re;
    operand_a_im <= a_im;
    operand_b_re <= b_re;
    operand_b_im <= b_im;
  end

  // PRODUCTS
  complex_multiplier #(
    .A_WIDTH   (A_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .LOW_WIDTH (LOW_WIDTH)
  ) u_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (multiply_valid),
    .a_re         (operand_a_re),
    .a_im         (operand_a_im),
    .b_re         (operand_b_re),
    .b_im         (operand_b_im),
    .product_low  (product_low),
    .product_high (product_high)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = (ACC_WIDTH'($signed(product_high[k])) <<< LOW_WIDTH)
                 + ACC_WIDTH'($signed(product_low[k]));
    end
  end

  // ACCUMULATOR
  assign base_re = sum_accumulate ? acc_re : '0;
  assign base_im = sum_accumulate ? acc_im : '0;

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= base_re + product[0] - product[1];
    acc_im <= base_im + product[2] + product[3];
  end

endmodule
