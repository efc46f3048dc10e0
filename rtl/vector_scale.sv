// Scales U = M r to the 16-bit vector u with the shared shift su.
module vector_scale (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [2:0]           capture,     // U[i] is offered this cycle
  input  logic                 first,       // the first U of a tone is offered
  input  logic [2:0][69:0]     value,       // U[i], imaginary part in the upper half
  input  logic                 scale,       // every U is registered: form su and u
  output logic [4:0]           shift,       // su
  output logic [2:0][31:0]     vector       // u[i], Q in the upper half
);

  logic [2:0][69:0] held;
  logic [34:0]      magnitude;            // OR of |Re U| and |Im U|, as wide as the accumulator
  logic [34:0]      magnitude_next;
  logic             magnitude_found;
  logic [5:0]       magnitude_position;
  logic [4:0]       shift_next;
  logic             capture_clk;
  logic             scale_clk;

  function automatic logic [34:0] absolute(input logic signed [34:0] x);
    return x[34] ? 35'(-x) : 35'(x);
  endfunction

  // MAGNITUDE
  // bitlen of the largest part equals bitlen of the OR of all parts.
  always_comb begin
    magnitude_next = first ? '0 : magnitude;
    for (int i = 0; i < 3; i++) begin
      if (capture[i]) begin
        magnitude_next = magnitude_next
                       | absolute(value[i][34:0])
                       | absolute(value[i][69:35]);
      end
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (|capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    magnitude <= magnitude_next;
    for (int i = 0; i < 3; i++) begin
      if (capture[i]) begin
        held[i] <= value[i];
      end
    end
  end

  // SHIFT
  bit_length #(
    .WIDTH  (35),
    .LEVELS (6)
  ) u_length (
    .value    (magnitude),
    .found    (magnitude_found),
    .position (magnitude_position)
  );

  // su = bitlen - 15 once bitlen exceeds 15
  assign shift_next = (magnitude_found && magnitude_position >= 6'd15) ? 5'(magnitude_position - 6'd14) : 5'd0;

  clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (scale),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    shift <= shift_next;
    for (int i = 0; i < 3; i++) begin
      vector[i][15:0] <= 16'($signed(held[i][34:0]) >>> shift_next);
      vector[i][31:16] <= 16'($signed(held[i][69:35]) >>> shift_next);
    end
  end

endmodule
