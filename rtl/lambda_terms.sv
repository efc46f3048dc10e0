// Constants of the forgetting factor: L, IL ~ 65536 / lambda and the floor F.
module lambda_terms (
  input  logic        clk,
  input  logic [15:0] lambda,       // L, 63488 to 65472
  output logic [15:0] lambda_value, // L, registered with the terms below
  output logic [16:0] inverse,      // IL = 65536 + mu + (mu * mu >> 16)
  output logic [9:0]  floor_value   // F = 2^(16 - bitlen(mu)), smallest with F * mu >= 32768
);

  // The top clamps L into range, so mu = 65536 - L takes 12 bits (64 to 2048).
  logic [11:0] mu;
  logic [11:0] mu_stage;
  logic [11:0] mu_square_stage;
  logic [7:0]  mu_square;          // mu * mu >> 16
  logic [15:0] lambda_first;
  logic [15:0] lambda_stage;
  logic        mu_found;
  logic [3:0]  mu_position;

  assign mu = 12'(17'h10000 - {1'b0, lambda});

  // SQUARE
  always_ff @(posedge clk) begin
    lambda_first <= lambda;
    mu_square_stage <= mu;
    lambda_stage <= lambda_first;
    mu_stage <= mu_square_stage;
    mu_square <= 8'((24'(mu_square_stage) * 24'(mu_square_stage)) >> 16);
  end

  // TERMS
  bit_length #(
    .WIDTH  (12),
    .LEVELS (4)
  ) u_length (
    .value    (mu_stage),
    .found    (mu_found),
    .position (mu_position)
  );

  always_ff @(posedge clk) begin
    lambda_value <= lambda_stage;
    inverse <= 17'h10000 + 17'(mu_stage) + 17'(mu_square);
    floor_value <= mu_found ? 10'd1 << (4'd15 - mu_position) : '0;
  end

endmodule
