// Scan shift testbench of the port_canceller netlist.
`timescale 1ns / 1ps
module port_canceller_shift_tb;

  logic        clk;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        clean_valid;
  logic [31:0] clean_data;
  logic        init_busy;

  // Functional inputs are held at 0, which shift mode must not need.
  port_canceller dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .port_id       (2'd0),
    .bc_tone_valid (1'b0),
    .bc_tone       (9'd0),
    .bc_valid      (1'b0),
    .bc_symbol     (1'b0),
    .bc_sample     (128'd0),
    .bc_ref        (128'd0),
    .bc_bitload    (16'd0),
    .bc_mute       (4'd0),
    .cfg_enable    (4'd0),
    .cfg_lambda    (16'd0),
    .cfg_clear     (4'd0),
    .clean_valid   (clean_valid),
    .clean_data    (clean_data),
    .init_busy     (init_busy),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (4),
    .LEVEL  ("port_canceller")
  ) check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
