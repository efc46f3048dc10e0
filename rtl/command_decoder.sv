// Configuration registers, clear pulses and the west end of the return path.
module command_decoder
  import straiten_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // ACCEPTED BEAT
  input  logic        accept_tone,
  input  logic        accept_table_read,
  input  logic        accept_register_read,
  input  logic        accept_lambda,
  input  logic        accept_enable,
  input  logic        accept_clear,
  input  logic        beat_symbol,
  input  logic [8:0]  beat_tone,
  input  logic [3:0]  beat_opcode,
  input  logic [15:0] beat_argument,

  // TABLE WORD, CAPTURED AT THE SRAM
  input  logic [63:0] table_word,

  // CONFIGURATION
  output logic [3:0]  cfg_enable,
  output logic [15:0] cfg_lambda,
  output logic [3:0]  cfg_clear,

  // RETURN ITEM
  output logic        item_valid,
  output logic        item_response,
  output logic [3:0]  item_opcode,
  output logic        item_symbol,
  output logic [8:0]  item_tone,
  output logic [63:0] item_value
);

  logic [15:0] lambda_clamped;
  logic [1:0]  stage_valid;
  logic [1:0]  stage_response;
  logic [1:0]  stage_register;
  logic [3:0]  stage_opcode [2];
  logic [1:0]  stage_symbol;
  logic [8:0]  stage_tone [2];
  logic [3:0]  stage_address [2];
  logic [63:0] register_value;
  logic        value_load;
  logic        value_clk;

  // FORGETTING FACTOR
  always_comb begin
    if (beat_argument < LAMBDA_MIN) begin
      lambda_clamped = LAMBDA_MIN;
    end else if (beat_argument > LAMBDA_MAX) begin
      lambda_clamped = LAMBDA_MAX;
    end else begin
      lambda_clamped = beat_argument;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_lambda <= LAMBDA_RESET;
    end else if (accept_lambda) begin
      cfg_lambda <= lambda_clamped;
    end
  end

  // PORT ENABLES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_enable <= 4'hF;
    end else if (accept_enable) begin
      cfg_enable <= beat_argument[3:0];
    end
  end

  // CLEAR PULSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_clear <= 4'h0;
    end else if (accept_clear) begin
      cfg_clear <= beat_argument[3:0];
    end else begin
      cfg_clear <= 4'h0;
    end
  end

  // RETURN ITEM PIPELINE
  // Tones and read-backs are carried to cycle 2, where the table word of a
  // tone read reaches its capture register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid[0] <= accept_tone | accept_table_read | accept_register_read;
      stage_valid[1] <= stage_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_response[0]   <= ~accept_tone;
    stage_register[0]   <= accept_register_read;
    stage_opcode[0]     <= beat_opcode;
    stage_symbol[0]     <= beat_symbol & accept_tone;
    stage_tone[0]       <= beat_tone;
    stage_address[0]    <= beat_argument[3:0];
    stage_response[1]   <= stage_response[0];
    stage_register[1]   <= stage_register[0];
    stage_opcode[1]     <= stage_opcode[0];
    stage_symbol[1]     <= stage_symbol[0];
    stage_tone[1]       <= stage_tone[0];
    stage_address[1]    <= stage_address[0];
  end

  // REGISTER READ-BACK
  always_comb begin
    case (stage_address[1])
      4'd0:    register_value = {48'd0, cfg_lambda};
      4'd1:    register_value = {60'd0, cfg_enable};
      default: register_value = 64'd0;
    endcase
  end

  // ITEM REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    item_response <= stage_response[1];
    item_opcode   <= stage_opcode[1];
    item_symbol   <= stage_symbol[1];
    item_tone     <= stage_tone[1];
  end

  assign value_load = stage_valid[1] & stage_response[1];

  clock_gate u_value_gate (
    .clk     (clk),
    .enable  (value_load),
    .scan_en (scan_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    item_value <= stage_register[1] ? register_value : table_word;
  end

endmodule
