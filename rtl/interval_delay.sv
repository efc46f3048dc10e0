// Per-tone copies of a value, one level for every tone interval it must outlive.
module interval_delay #(
  parameter int WIDTH = 16,
  parameter int LEVELS = 1
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [LEVELS-1:0]             copy,    // copy[k] loads level k from level k-1
  input  logic [WIDTH-1:0]              first,   // level 0, held by its producer
  output logic [LEVELS-1:0][WIDTH-1:0]  level
);

  assign level[0] = first;

  for (genvar k = 1; k < LEVELS; k++) begin : copies
    logic             level_clk;
    logic [WIDTH-1:0] held;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (copy[k]),
      .scan_en (scan_en),
      .gclk    (level_clk)
    );

    always_ff @(posedge level_clk) begin
      held <= level[k-1];
    end

    assign level[k] = held;
  end

endmodule
