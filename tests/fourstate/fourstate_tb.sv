// Four-state check that no control output of straiten_nc is unknown after reset.
`timescale 1ns / 1ps
module fourstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 1200;

  logic         clk;
  logic         rst_n;
  logic         eq_valid;
  logic         eq_ready;
  logic         eq_type;
  logic         eq_symbol;
  logic [8:0]   eq_tone;
  logic [127:0] eq_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_type;
  logic         out_symbol;
  logic [8:0]   out_tone;
  logic [127:0] out_data;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  int           unknown;
  int           skip_reset;

  straiten_nc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .eq_valid   (eq_valid),
    .eq_ready   (eq_ready),
    .eq_type    (eq_type),
    .eq_symbol  (eq_symbol),
    .eq_tone    (eq_tone),
    .eq_data    (eq_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_type   (out_type),
    .out_symbol (out_symbol),
    .out_tone   (out_tone),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #4.35 clk = ~clk;
  end

  // STIMULUS
  // Data inputs stay unknown throughout; only the link's valid and ready,
  // scan_en and the reset are driven.
  initial begin
    unknown = 0;
    skip_reset = $test$plusargs("skip_reset");
    eq_valid = 1'b0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    eq_type = 1'bx;
    eq_symbol = 1'bx;
    eq_tone = 'x;
    eq_data = 'x;
    rst_n = skip_reset ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // CONTROL OUTPUTS
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if ($isunknown(eq_ready) || $isunknown(out_valid)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("unknown control output at %0t: eq_ready %b out_valid %b", $time, eq_ready, out_valid);
        end
      end
    end
    if (unknown == 0) begin
      $display("FOURSTATE PASS: eq_ready and out_valid known for %0d cycles after reset", WATCH_CYCLES);
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
