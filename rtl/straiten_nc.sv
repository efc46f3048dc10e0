// Four-port upstream noise-whitening canceller, top level.
module straiten_nc (
  input  logic         clk,
  input  logic         rst_n,

  // EQUALIZER LINK
  input  logic         eq_valid,
  output logic         eq_ready,
  input  logic         eq_type,
  input  logic         eq_symbol,
  input  logic [8:0]   eq_tone,
  input  logic [127:0] eq_data,

  // OUTPUT LINK
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_type,
  output logic         out_symbol,
  output logic [8:0]   out_tone,
  output logic [127:0] out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int OUTPUT_DEPTH = 4;

  logic         reset_n;
  logic         east_reset_n;

  // Accepted beat
  logic         accept_tone;
  logic         accept_table_write;
  logic         accept_table_read;
  logic         accept_register_read;
  logic         accept_lambda;
  logic         accept_enable;
  logic         accept_clear;
  logic         beat_symbol;
  logic [8:0]   beat_tone;
  logic [127:0] beat_data;

  // Table and configuration
  logic         table_busy;
  logic [63:0]  table_word;
  logic [3:0]   cfg_enable;
  logic [15:0]  cfg_lambda;
  logic [3:0]   cfg_clear;

  // West end of the broadcast
  logic         tone_valid;
  logic [8:0]   tone;
  logic         bc_valid;
  logic         bc_symbol;
  logic [127:0] bc_sample;
  logic [127:0] bc_ref;
  logic [15:0]  bc_bitload;
  logic [3:0]   bc_mute;

  // Return path
  logic         item_valid;
  logic         item_response;
  logic [3:0]   item_opcode;
  logic         item_symbol;
  logic [8:0]   item_tone;
  logic [63:0]  item_value;
  logic [3:0]   merge_valid;
  logic [127:0] merge_data;
  logic [3:0]   merge_busy;
  logic         fifo_write;
  logic         fifo_type;
  logic         fifo_symbol;
  logic [8:0]   fifo_tone;
  logic [127:0] fifo_data;
  logic         credit_return;

  // Partition pins
  logic [3:0]         port_reset_n;
  logic [3:0]         port_tone_valid;
  logic [3:0][8:0]    port_tone;
  logic [3:0]         port_bc_valid;
  logic [3:0]         port_bc_symbol;
  logic [3:0][127:0]  port_bc_sample;
  logic [3:0][127:0]  port_bc_ref;
  logic [3:0][15:0]   port_bc_bitload;
  logic [3:0][3:0]    port_bc_mute;
  logic [3:0][3:0]    port_cfg_enable;
  logic [3:0][15:0]   port_cfg_lambda;
  logic [3:0][3:0]    port_cfg_clear;
  logic [3:0]         port_clean_valid;
  logic [3:0][31:0]   port_clean_data;
  logic [3:0]         port_init_busy;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The east end takes its own copy one cycle later, so the reset does not
  // cross the die within one cycle. It is kept apart from the spine banks'
  // copies, which have the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    east_reset_n <= reset_n;
  end

  // WEST END
  input_stage #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_input (
    .clk                  (clk),
    .reset_n              (reset_n),
    .eq_reset_n           (rst_n),
    .eq_valid             (eq_valid),
    .eq_ready             (eq_ready),
    .eq_type              (eq_type),
    .eq_symbol            (eq_symbol),
    .eq_tone              (eq_tone),
    .eq_data              (eq_data),
    .table_busy           (table_busy),
    .init_busy            (merge_busy),
    .credit_return        (credit_return),
    .accept_tone          (accept_tone),
    .accept_table_write   (accept_table_write),
    .accept_table_read    (accept_table_read),
    .accept_register_read (accept_register_read),
    .accept_lambda        (accept_lambda),
    .accept_enable        (accept_enable),
    .accept_clear         (accept_clear),
    .beat_symbol          (beat_symbol),
    .beat_tone            (beat_tone),
    .beat_data            (beat_data)
  );

  command_decoder u_decoder (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .accept_tone          (accept_tone),
    .accept_table_read    (accept_table_read),
    .accept_register_read (accept_register_read),
    .accept_lambda        (accept_lambda),
    .accept_enable        (accept_enable),
    .accept_clear         (accept_clear),
    .beat_symbol          (beat_symbol),
    .beat_tone            (beat_tone),
    .beat_opcode          (beat_data[127:124]),
    .beat_argument        (beat_data[15:0]),
    .table_word           (table_word),
    .cfg_enable           (cfg_enable),
    .cfg_lambda           (cfg_lambda),
    .cfg_clear            (cfg_clear),
    .item_valid           (item_valid),
    .item_response        (item_response),
    .item_opcode          (item_opcode),
    .item_symbol          (item_symbol),
    .item_tone            (item_tone),
    .item_value           (item_value)
  );

  bitload_table u_table (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (accept_tone | accept_table_read),
    .write      (accept_table_write),
    .address    (beat_tone),
    .write_data (beat_data[63:0]),
    .busy       (table_busy),
    .word       (table_word)
  );

  broadcast_stage u_broadcast (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .accept_tone (accept_tone),
    .beat_symbol (beat_symbol),
    .beat_tone   (beat_tone),
    .beat_data   (beat_data),
    .table_word  (table_word),
    .port_enable (cfg_enable),
    .tone_valid  (tone_valid),
    .tone        (tone),
    .bc_valid    (bc_valid),
    .bc_symbol   (bc_symbol),
    .bc_sample   (bc_sample),
    .bc_ref      (bc_ref),
    .bc_bitload  (bc_bitload),
    .bc_mute     (bc_mute)
  );

  // SPINE BANKS
  for (genvar port = 0; port < 4; port++) begin : g_spine
    spine_bank u_bank (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .tone_valid_in  (tone_valid),
      .tone_in        (tone),
      .bc_valid_in    (bc_valid),
      .bc_symbol_in   (bc_symbol),
      .bc_sample_in   (bc_sample),
      .bc_ref_in      (bc_ref),
      .bc_bitload_in  (bc_bitload),
      .bc_mute_in     (bc_mute),
      .cfg_enable_in  (cfg_enable),
      .cfg_lambda_in  (cfg_lambda),
      .cfg_clear_in   (cfg_clear),
      .port_reset_n   (port_reset_n[port]),
      .bc_tone_valid  (port_tone_valid[port]),
      .bc_tone        (port_tone[port]),
      .bc_valid       (port_bc_valid[port]),
      .bc_symbol      (port_bc_symbol[port]),
      .bc_sample      (port_bc_sample[port]),
      .bc_ref         (port_bc_ref[port]),
      .bc_bitload     (port_bc_bitload[port]),
      .bc_mute        (port_bc_mute[port]),
      .cfg_enable     (port_cfg_enable[port]),
      .cfg_lambda     (port_cfg_lambda[port]),
      .cfg_clear      (port_cfg_clear[port]),
      .clean_valid_in (port_clean_valid[port]),
      .clean_data_in  (port_clean_data[port]),
      .init_busy_in   (port_init_busy[port]),
      .clean_valid    (merge_valid[port]),
      .clean_data     (merge_data[32*port +: 32]),
      .init_busy      (merge_busy[port])
    );
  end

  // PARTITIONS
  port_canceller u_port0 (
    .clk           (clk),
    .rst_n         (port_reset_n[0]),
    .port_id       (2'd0),
    .bc_tone_valid (port_tone_valid[0]),
    .bc_tone       (port_tone[0]),
    .bc_valid      (port_bc_valid[0]),
    .bc_symbol     (port_bc_symbol[0]),
    .bc_sample     (port_bc_sample[0]),
    .bc_ref        (port_bc_ref[0]),
    .bc_bitload    (port_bc_bitload[0]),
    .bc_mute       (port_bc_mute[0]),
    .cfg_enable    (port_cfg_enable[0]),
    .cfg_lambda    (port_cfg_lambda[0]),
    .cfg_clear     (port_cfg_clear[0]),
    .clean_valid   (port_clean_valid[0]),
    .clean_data    (port_clean_data[0]),
    .init_busy     (port_init_busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  port_canceller u_port1 (
    .clk           (clk),
    .rst_n         (port_reset_n[1]),
    .port_id       (2'd1),
    .bc_tone_valid (port_tone_valid[1]),
    .bc_tone       (port_tone[1]),
    .bc_valid      (port_bc_valid[1]),
    .bc_symbol     (port_bc_symbol[1]),
    .bc_sample     (port_bc_sample[1]),
    .bc_ref        (port_bc_ref[1]),
    .bc_bitload    (port_bc_bitload[1]),
    .bc_mute       (port_bc_mute[1]),
    .cfg_enable    (port_cfg_enable[1]),
    .cfg_lambda    (port_cfg_lambda[1]),
    .cfg_clear     (port_cfg_clear[1]),
    .clean_valid   (port_clean_valid[1]),
    .clean_data    (port_clean_data[1]),
    .init_busy     (port_init_busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  port_canceller u_port2 (
    .clk           (clk),
    .rst_n         (port_reset_n[2]),
    .port_id       (2'd2),
    .bc_tone_valid (port_tone_valid[2]),
    .bc_tone       (port_tone[2]),
    .bc_valid      (port_bc_valid[2]),
    .bc_symbol     (port_bc_symbol[2]),
    .bc_sample     (port_bc_sample[2]),
    .bc_ref        (port_bc_ref[2]),
    .bc_bitload    (port_bc_bitload[2]),
    .bc_mute       (port_bc_mute[2]),
    .cfg_enable    (port_cfg_enable[2]),
    .cfg_lambda    (port_cfg_lambda[2]),
    .cfg_clear     (port_cfg_clear[2]),
    .clean_valid   (port_clean_valid[2]),
    .clean_data    (port_clean_data[2]),
    .init_busy     (port_init_busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  port_canceller u_port3 (
    .clk           (clk),
    .rst_n         (port_reset_n[3]),
    .port_id       (2'd3),
    .bc_tone_valid (port_tone_valid[3]),
    .bc_tone       (port_tone[3]),
    .bc_valid      (port_bc_valid[3]),
    .bc_symbol     (port_bc_symbol[3]),
    .bc_sample     (port_bc_sample[3]),
    .bc_ref        (port_bc_ref[3]),
    .bc_bitload    (port_bc_bitload[3]),
    .bc_mute       (port_bc_mute[3]),
    .cfg_enable    (port_cfg_enable[3]),
    .cfg_lambda    (port_cfg_lambda[3]),
    .cfg_clear     (port_cfg_clear[3]),
    .clean_valid   (port_clean_valid[3]),
    .clean_data    (port_clean_data[3]),
    .init_busy     (port_init_busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // EAST END
  output_merge #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_merge (
    .clk           (clk),
    .reset_n       (east_reset_n),
    .scan_en       (scan_en),
    .item_valid    (item_valid),
    .item_response (item_response),
    .item_opcode   (item_opcode),
    .item_symbol   (item_symbol),
    .item_tone     (item_tone),
    .item_value    (item_value),
    .clean_valid   (merge_valid),
    .clean_data    (merge_data),
    .write         (fifo_write),
    .write_type    (fifo_type),
    .write_symbol  (fifo_symbol),
    .write_tone    (fifo_tone),
    .write_data    (fifo_data)
  );

  output_fifo #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_fifo (
    .clk          (clk),
    .reset_n      (east_reset_n),
    .scan_en      (scan_en),
    .write        (fifo_write),
    .write_type   (fifo_type),
    .write_symbol (fifo_symbol),
    .write_tone   (fifo_tone),
    .write_data   (fifo_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_type     (out_type),
    .out_symbol   (out_symbol),
    .out_tone     (out_tone),
    .out_data     (out_data),
    .pop          (credit_return)
  );

  // TOP SCAN CHAINS
  // The top's own four chains are stitched after placement.
  assign scan_out[19:16] = 4'h0;

endmodule
