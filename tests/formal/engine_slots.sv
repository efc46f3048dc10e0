// Update engine on free inputs, with its MAC unit replaced by a checker of slots and reads.
module engine_slots (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_n,
  input  logic               tone_valid,
  input  logic [8:0]         tone,
  input  logic               start,
  input  logic [2:0][31:0]   reference_now,
  input  logic [2:0][31:0]   reference_held,
  input  logic [31:0]        error,
  input  logic [255:0]       state_word,
  input  logic [15:0]        lambda_value,
  input  logic [16:0]        inverse,
  input  logic [9:0]         floor_value
);

  logic               write;
  logic [8:0]         write_tone;
  logic [255:0]       write_word;
  logic [2:0][69:0]   vector_value;      // exposed from inside the engine
  logic signed [34:0] quadratic;
  logic [2:0][31:0]   gain_next;
  logic               issue;
  logic               scale;

  update_engine u_update (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .tone_valid     (tone_valid),
    .tone           (tone),
    .start          (start),
    .reference_now  (reference_now),
    .reference_held (reference_held),
    .error          (error),
    .state_word     (state_word),
    .lambda_value   (lambda_value),
    .inverse        (inverse),
    .floor_value    (floor_value),
    .write          (write),
    .write_tone     (write_tone),
    .write_word     (write_word),
    .vector_value   (vector_value),
    .quadratic      (quadratic),
    .gain_next      (gain_next),
    .issue          (issue),
    .scale          (scale)
  );

  // ENVIRONMENT
  // Inputs change only at the rising edge of clk, and the first edge is a
  // reset edge. start is otherwise free, so tones may come in any cycle.
  // scan_en stays low, since in scan shift the flops take the scan chain.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!clk || $past(clk)) begin
      assume ($stable({scan_en, reset_n, tone_valid, tone, start}));
    end
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!reset_n);
    end
  end

  // READS
  // The accumulator reaches the engine's registers through the masked
  // vector_value, quadratic and gain_next, and through the scalers, which
  // take it when scale is high. The stand-in unit gives zero in read cycles
  // only, so a mask open in any other cycle shows a non-zero value here.
  logic issued = 1'b0;
  logic multiplied = 1'b0;
  logic read = 1'b0;

  always_ff @(posedge clk) begin
    issued <= issue & reset_n;
    multiplied <= issued & reset_n;
    read <= multiplied;
  end

  always_comb begin
    if (started) begin
      assert (vector_value == '0 && quadratic == '0 && gain_next == '0);
      assert (!scale || read);
    end
  end

endmodule
