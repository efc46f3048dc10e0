// West-end tone path with gain, slicer, reference select and broadcast register.
module broadcast_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // ACCEPTED TONE
  input  logic         accept_tone,
  input  logic         beat_symbol,
  input  logic [8:0]   beat_tone,
  input  logic [127:0] beat_data,
  input  logic [63:0]  table_word,
  input  logic [3:0]   port_enable,

  // EARLY TONE INDEX, CYCLE 1
  output logic         tone_valid,
  output logic [8:0]   tone,

  // BROADCAST REGISTER, CYCLE 6
  output logic         bc_valid,
  output logic         bc_symbol,
  output logic [127:0] bc_sample,
  output logic [127:0] bc_ref,
  output logic [15:0]  bc_bitload,
  output logic [3:0]   bc_mute
);

  logic [6:1]   stage_valid;
  logic         sample_clk;
  logic         side_clk;
  logic         broadcast_clk;
  logic         symbol;
  logic [127:0] sample;
  logic [15:0]  bitload;
  logic [3:0]   mute;
  logic [127:0] scaled;
  logic [127:0] error;
  logic [127:0] reference;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], accept_tone};
    end
  end

  assign tone_valid = stage_valid[1];
  assign bc_valid   = stage_valid[6];

  // EARLY TONE INDEX
  always_ff @(posedge clk) begin
    if (accept_tone) begin
      tone <= beat_tone;
    end
  end

  // SAMPLE REGISTER
  // Tones are at least TONE_INTERVAL cycles apart, so this register holds the
  // raw samples from cycle 1 until the broadcast register has taken them in
  // cycle 5, for both the gain multiply and the raw reference.
  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (accept_tone),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    symbol <= beat_symbol;
    sample <= beat_data;
  end

  // BIT LOADING AND MUTE
  // A tone read right behind the tone replaces the captured table word from
  // cycle 4, so the fields needed later are kept here.
  clock_gate u_side_gate (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      bitload[4*lane +: 4] <= table_word[16*lane + 12 +: 4];
      mute[lane]           <= (table_word[16*lane +: 12] == 12'd0);
    end
  end

  // GAIN, SLICER AND REFERENCE PER LANE
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_scaler u_scaler (
      .clk      (clk),
      .scan_en  (scan_en),
      .advance  (stage_valid[4:2]),
      .sample_i (sample[32*lane +: 16]),
      .sample_q (sample[32*lane + 16 +: 16]),
      .gain     (table_word[16*lane +: 12]),
      .scaled_i (scaled[32*lane +: 16]),
      .scaled_q (scaled[32*lane + 16 +: 16])
    );

    decision_slicer u_slicer (
      .bitload  (bitload[4*lane +: 4]),
      .sample_i (scaled[32*lane +: 16]),
      .sample_q (scaled[32*lane + 16 +: 16]),
      .error_i  (error[32*lane +: 16]),
      .error_q  (error[32*lane + 16 +: 16])
    );

    // A disabled port or a masked tone sends its raw sample, which still
    // carries the noise, instead of a decision error.
    assign reference[32*lane +: 32] = (port_enable[lane] && bitload[4*lane +: 4] != 4'd0) ?
                                      error[32*lane +: 32] : sample[32*lane +: 32];
  end

  // BROADCAST REGISTER
  clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (stage_valid[5]),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_symbol  <= symbol;
    bc_sample  <= scaled;
    bc_ref     <= reference;
    bc_bitload <= bitload;
    bc_mute    <= mute;
  end

endmodule
