// Scan shift testbench of the straiten_nc netlist with its four partitions.
`timescale 1ns / 1ps
module straiten_nc_shift_tb;

  logic         clk;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         eq_ready;
  logic         out_valid;
  logic         out_type;
  logic         out_symbol;
  logic [8:0]   out_tone;
  logic [127:0] out_data;

  // Functional inputs are held at 0, which shift mode must not need.
  straiten_nc dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .eq_valid   (1'b0),
    .eq_ready   (eq_ready),
    .eq_type    (1'b0),
    .eq_symbol  (1'b0),
    .eq_tone    (9'd0),
    .eq_data    (128'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_type   (out_type),
    .out_symbol (out_symbol),
    .out_tone   (out_tone),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(
    .CHAINS (20),
    .LEVEL  ("straiten_nc")
  ) check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
