// Spine registers under one partition's pin group, in both directions.
module spine_bank (
  input  logic         clk,
  input  logic         reset_n,        // registered once in the top
  input  logic         scan_en,

  // FROM THE WEST END
  input  logic         tone_valid_in,
  input  logic [8:0]   tone_in,
  input  logic         bc_valid_in,
  input  logic         bc_symbol_in,
  input  logic [127:0] bc_sample_in,
  input  logic [127:0] bc_ref_in,
  input  logic [15:0]  bc_bitload_in,
  input  logic [3:0]   bc_mute_in,
  input  logic [3:0]   cfg_enable_in,
  input  logic [15:0]  cfg_lambda_in,
  input  logic [3:0]   cfg_clear_in,

  // TO THE PARTITION
  output logic         port_reset_n,
  output logic         bc_tone_valid,
  output logic [8:0]   bc_tone,
  output logic         bc_valid,
  output logic         bc_symbol,
  output logic [127:0] bc_sample,
  output logic [127:0] bc_ref,
  output logic [15:0]  bc_bitload,
  output logic [3:0]   bc_mute,
  output logic [3:0]   cfg_enable,
  output logic [15:0]  cfg_lambda,
  output logic [3:0]   cfg_clear,

  // FROM THE PARTITION
  input  logic         clean_valid_in,
  input  logic [31:0]  clean_data_in,
  input  logic         init_busy_in,

  // MERGE REGISTER
  output logic         clean_valid,
  output logic [31:0]  clean_data,
  output logic         init_busy
);

  logic broadcast_clk;
  logic clean_clk;

  // RESET STAGE
  // The four banks take identical inputs, and these registers must stay one
  // set per bank under its partition, so synthesis is told not to merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    port_reset_n <= reset_n;
  end

  // VALID AND PULSE FLAGS
  (* keep *)
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      bc_tone_valid <= 1'b0;
      bc_valid      <= 1'b0;
      cfg_clear     <= 4'h0;
      clean_valid   <= 1'b0;
      init_busy     <= 1'b1;
    end else begin
      bc_tone_valid <= tone_valid_in;
      bc_valid      <= bc_valid_in;
      cfg_clear     <= cfg_clear_in;
      clean_valid   <= clean_valid_in;
      init_busy     <= init_busy_in;
    end
  end

  // TONE INDEX AND CONFIGURATION
  (* keep *)
  always_ff @(posedge clk) begin
    bc_tone    <= tone_in;
    cfg_enable <= cfg_enable_in;
    cfg_lambda <= cfg_lambda_in;
  end

  // BROADCAST DATA
  clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (bc_valid_in),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_symbol  <= bc_symbol_in;
    bc_sample  <= bc_sample_in;
    bc_ref     <= bc_ref_in;
    bc_bitload <= bc_bitload_in;
    bc_mute    <= bc_mute_in;
  end

  // CLEANED SAMPLE
  clock_gate u_clean_gate (
    .clk     (clk),
    .enable  (clean_valid_in),
    .scan_en (scan_en),
    .gclk    (clean_clk)
  );

  always_ff @(posedge clean_clk) begin
    clean_data <= clean_data_in;
  end

endmodule
