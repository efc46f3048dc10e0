// One port's noise canceller: prediction, re-slice and per-tone RLS update.
module port_canceller
  import straiten_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port_id,
  input  logic         bc_tone_valid,
  input  logic [8:0]   bc_tone,
  input  logic         bc_valid,
  input  logic         bc_symbol,
  input  logic [127:0] bc_sample,
  input  logic [127:0] bc_ref,
  input  logic [15:0]  bc_bitload,
  input  logic [3:0]   bc_mute,
  input  logic [3:0]   cfg_enable,
  input  logic [15:0]  cfg_lambda,
  input  logic [3:0]   cfg_clear,
  output logic         clean_valid,
  output logic [31:0]  clean_data,
  output logic         init_busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         reset_n;
  logic [1:0]   port;
  logic         tone_valid_pin;
  logic [8:0]   tone;
  logic         data_valid_pin;
  logic [127:0] sample;
  logic [127:0] reference_lanes;
  logic [15:0]  bitload_lanes;
  logic [3:0]   mute_lanes;
  logic [3:0]   enable_lanes;
  logic [15:0]  lambda;
  logic [3:0]   clear_lanes;
  logic         tone_valid;
  logic         data_valid;
  logic [8:4]   tone_age;
  logic         broadcast_clk;
  logic [255:0] state_word;
  logic         update;
  logic [2:0][31:0] reference_now;
  logic [2:0][31:0] reference_held;
  logic [31:0]  error;
  logic [15:0]  lambda_value;
  logic [16:0]  inverse;
  logic [9:0]   floor_value;
  logic         write;
  logic [8:0]   write_tone;
  logic [255:0] write_word;

  // PIN REGISTERS
  // Every input goes straight into a flop. The broadcast bank is clocked only
  // in cycle 7, which follows bc_tone_valid by exactly five cycles.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    port <= port_id;
    tone_valid_pin <= bc_tone_valid;
    tone <= bc_tone;
    data_valid_pin <= bc_valid;
    enable_lanes <= cfg_enable;
    lambda <= cfg_lambda;
    clear_lanes <= cfg_clear;
  end

  clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (tone_age[7]),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    sample <= bc_sample;
    reference_lanes <= bc_ref;
    bitload_lanes <= bc_bitload;
    mute_lanes <= bc_mute;
  end

  // TONE AGE
  assign tone_valid = tone_valid_pin & reset_n;
  assign data_valid = data_valid_pin & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tone_age <= '0;
    end else begin
      tone_age <= {tone_age[7:4], tone_valid};
    end
  end

  // STATE MEMORY
  state_store u_state_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset_n    (reset_n),
    .clear      (clear_lanes[port]),
    .read       (tone_valid),
    .read_tone  (tone),
    .write      (write),
    .write_tone (write_tone),
    .write_word (write_word),
    .state_word (state_word),
    .init_busy  (init_busy)
  );

  // PREDICTION
  prediction_path u_prediction (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_n         (reset_n),
    .port            (port),
    .valid           (data_valid),
    .sample          (sample),
    .reference_lanes (reference_lanes),
    .bitload_lanes   (bitload_lanes),
    .mute_lanes      (mute_lanes),
    .enable_lanes    (enable_lanes),
    .taps            (state_word[239:144]),
    .update          (update),
    .reference_now   (reference_now),
    .reference_held  (reference_held),
    .error           (error),
    .clean_valid     (clean_valid),
    .clean_data      (clean_data)
  );

  // UPDATE
  lambda_terms u_lambda_terms (
    .clk          (clk),
    .lambda       (lambda),
    .lambda_value (lambda_value),
    .inverse      (inverse),
    .floor_value  (floor_value)
  );

  update_engine u_update (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .tone_valid     (tone_valid),
    .tone           (tone),
    .start          (update),
    .reference_now  (reference_now),
    .reference_held (reference_held),
    .error          (error),
    .state_word     (state_word),
    .lambda_value   (lambda_value),
    .inverse        (inverse),
    .floor_value    (floor_value),
    .write          (write),
    .write_tone     (write_tone),
    .write_word     (write_word)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  logic [15:0] armed;

  // The state is arbitrary until a reset has acted, so the checks below wait
  // for the first one. A reset writes a pattern that a random start holds by
  // a chance of 2^-16 and an all-ones start never. The register has no load
  // and synthesis removes it.
  // A reset arms them only in its second cycle running: the reset comes
  // through registers (two to the partitions), whose random start can give
  // one cycle of reset ahead of the real one while the logic around is not
  // reset yet (a gate-level run of the top from a random start). reset_seen
  // holds the pattern only in the cycle after a reset cycle.
  logic [15:0] reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_n ? 16'h0000 : 16'h5A3C;
    if (!reset_n && reset_seen == 16'h5A3C) begin
      armed <= 16'h5A3C;
    end
  end

  // INTERFACE CHECK
  always_ff @(posedge clk) begin
    if (reset_n && armed == 16'h5A3C) begin
      assert (data_valid_pin == tone_age[8])
        else $error("port_canceller: bc_valid does not follow bc_tone_valid by five cycles");
    end
  end

endmodule
