// Bit loading and gain table of all tones in one SRAM.
module bitload_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic        busy,
  output logic [63:0] word          // captured word, cycle 2 after a tone's acceptance
);

  logic        sweep_active;
  logic [8:0]  sweep_address;
  logic        memory_read;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_word;
  logic        read_issued;
  logic        capture_clk;

  // ZEROING SWEEP
  // Every tone starts masked with gain 0. No beat is accepted during the sweep.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= 9'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 9'd511) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign busy = sweep_active;

  // MEMORY
  // Reads are blocked during the sweep so that the single port never sees a
  // read and a write together, even before the first reset has acted.
  assign memory_read    = read & ~sweep_active;
  assign memory_write   = write | sweep_active;
  assign memory_address = sweep_active ? sweep_address : address;
  assign memory_data    = sweep_active ? 64'd0 : write_data;

  sram_512x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (memory_read),
    .write   (memory_write),
    .addr    (memory_address),
    .wdata   (memory_data),
    .rdata   (memory_word)
  );

  // SINGLE PORT CHECK
  // The state is arbitrary until a reset has acted, so the check waits for
  // the first one. A reset writes a pattern that a random start holds by a
  // chance of 2^-16 and an all-ones start never. The register has no load and
  // synthesis removes it.
  logic [15:0] armed;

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

  always_ff @(posedge clk) begin
    if (reset_n && armed == 16'h5A3C) begin
      assert (!(memory_read && memory_write)) else $error("bitload_table: SRAM read and write in one cycle");
    end
  end

  // CAPTURE AT THE SRAM PINS
  // The SRAM output arrives late in its cycle, so it goes straight into a
  // clock-gated register with nothing in front.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= memory_read;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= memory_word;
  end

endmodule
