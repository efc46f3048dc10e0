// Selects this port's lanes, subtracts the predicted noise and re-slices the result.
module prediction_path (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_n,
  input  logic [1:0]          port,            // strap, registered
  input  logic                valid,           // broadcast registered at the pins (cycle 8)
  input  logic [127:0]        sample,
  input  logic [127:0]        reference_lanes,
  input  logic [15:0]         bitload_lanes,
  input  logic [3:0]          mute_lanes,
  input  logic [3:0]          enable_lanes,
  input  logic [2:0][31:0]    taps,            // W[i] of the state word, Q in the upper half
  output logic                update,          // cycle 8: this tone's state is to be updated
  output logic [2:0][31:0]    reference_now,   // r[i] in cycle 8
  output logic [2:0][31:0]    reference_held,  // r[i] from cycle 9
  output logic [31:0]         error,           // eps from cycle 15
  output logic                clean_valid,
  output logic [31:0]         clean_data
);

  logic [31:0]        victim_now;
  logic [3:0]         bitload_now;
  logic               enabled;
  logic [31:0]        victim;
  logic [3:0]         bitload;
  logic               tap_enable;
  logic [2:0]         stage_valid;          // cycles 9, 10 and 11
  logic               final_valid;          // cycle 12
  logic               round_valid;          // cycle 13
  logic [31:0]        reference_next;
  logic [31:0]        tap_next;
  logic signed [16:0] tap_re;
  logic signed [16:0] tap_im;
  logic signed [15:0] ref_re;
  logic signed [15:0] ref_im;
  logic [3:0][25:0]   product_low;
  logic [3:0][24:0]   product_high;
  logic signed [34:0] product [4];
  logic signed [34:0] acc_re;
  logic signed [34:0] acc_im;
  logic signed [34:0] base_re;
  logic signed [34:0] base_im;
  logic signed [34:0] total_re;
  logic signed [34:0] total_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic               select_clk;
  logic               operand_clk;
  logic               acc_clk;
  logic               clean_clk;
  logic               error_clk;

  function automatic logic [15:0] saturate(input logic signed [34:0] x);
    logic signed [21:0] value;
    value = 22'(x >>> 13);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // LANE SELECTION
  // The references are the other three lanes in ascending port order.
  always_comb begin
    victim_now = sample[32*port +: 32];
    bitload_now = bitload_lanes[4*port +: 4];
    enabled = enable_lanes[port];
    for (int i = 0; i < 3; i++) begin
      reference_now[i] = (i < int'(port)) ? reference_lanes[32*i +: 32] : reference_lanes[32*(i+1) +: 32];
    end
  end

  assign update = valid & enabled & ~mute_lanes[port];

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    victim <= victim_now;
    bitload <= bitload_now;
    reference_held <= reference_now;
    tap_enable <= enabled;
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      final_valid <= 1'b0;
      round_valid <= 1'b0;
      clean_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], valid};
      final_valid <= stage_valid[2];
      round_valid <= final_valid;
      clean_valid <= round_valid;
    end
  end

  // OPERANDS
  // One complex multiplier forms conj(W[i]) r[i] for i = 0, 1, 2 in cycles
  // 9 to 11. A disabled port multiplies by zero taps, so its output is the
  // victim sample itself.
  always_comb begin
    if (valid) begin
      tap_next = enabled ? taps[0] : '0;
      reference_next = reference_now[0];
    end else if (stage_valid[0]) begin
      tap_next = tap_enable ? taps[1] : '0;
      reference_next = reference_held[1];
    end else begin
      tap_next = tap_enable ? taps[2] : '0;
      reference_next = reference_held[2];
    end
  end

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (valid | stage_valid[0] | stage_valid[1]),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    tap_re <= 17'($signed(tap_next[15:0]));
    tap_im <= -17'($signed(tap_next[31:16]));
    ref_re <= reference_next[15:0];
    ref_im <= reference_next[31:16];
  end

  complex_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (16),
    .LOW_WIDTH (8)
  ) u_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (|stage_valid),
    .a_re         (tap_re),
    .a_im         (tap_im),
    .b_re         (ref_re),
    .b_im         (ref_im),
    .product_low  (product_low),
    .product_high (product_high)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = (35'($signed(product_high[k])) <<< 8) + 35'($signed(product_low[k]));
    end
  end

  // ACCUMULATION
  // The accumulator starts at v * 2^13 + 4095 in cycle 9 and subtracts each
  // term, so that its top bits are v - ((sum + 4096) >>> 13) without a final
  // adder or a start multiplexer in the adder path. It also takes the last
  // term in cycle 12, and the output register saturates it a cycle later,
  // because product, adder and saturation together were the partition's
  // deepest path.
  assign base_re = {{6{victim[15]}}, victim[15:0], 13'h0fff};
  assign base_im = {{6{victim[31]}}, victim[31:16], 13'h0fff};
  assign total_re = acc_re - product[0] + product[1];
  assign total_im = acc_im - product[2] - product[3];

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (|stage_valid | final_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (stage_valid[0]) begin
      acc_re <= base_re;
      acc_im <= base_im;
    end else begin
      acc_re <= total_re;
      acc_im <= total_im;
    end
  end

  // OUTPUT REGISTER
  clock_gate u_clean_gate (
    .clk     (clk),
    .enable  (round_valid),
    .scan_en (scan_en),
    .gclk    (clean_clk)
  );

  always_ff @(posedge clean_clk) begin
    clean_data <= {saturate(acc_im), saturate(acc_re)};
  end

  // RE-SLICE
  decision_slicer u_slicer (
    .bitload  (bitload),
    .sample_i (clean_data[15:0]),
    .sample_q (clean_data[31:16]),
    .error_i  (error_re),
    .error_q  (error_im)
  );

  clock_gate u_error_gate (
    .clk     (clk),
    .enable  (clean_valid),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= {error_im, error_re};
  end

endmodule
