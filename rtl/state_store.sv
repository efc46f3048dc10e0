// Four state SRAMs of one partition with the tone read, write-back and initialisation sweep.
module state_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         clear,        // start the initialisation sweep
  input  logic         read,         // cycle 3: read the state of read_tone
  input  logic [8:0]   read_tone,
  input  logic         write,        // write-back cycle of a tone
  input  logic [8:0]   write_tone,
  input  logic [255:0] write_word,
  output logic [255:0] state_word,   // read data from cycle 5 on
  output logic         init_busy
);

  // P = 16384 I, W = 0, E = 0
  localparam logic [255:0] INITIAL_WORD = {208'd0, 16'd16384, 16'd16384, 16'd16384};

  logic [8:0]   sweep_tone;
  logic         sweep_write;
  logic         read_done;
  logic         memory_write;
  logic [8:0]   address;
  logic [255:0] memory_word;
  logic [255:0] read_word;
  logic         capture_clk;

  // INITIALISATION SWEEP
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      init_busy <= 1'b1;
      sweep_tone <= '0;
    end else if (init_busy) begin
      sweep_tone <= sweep_tone + 9'd1;
      if (sweep_tone == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign sweep_write = init_busy & reset_n;

  // MEMORY PORT
  assign memory_write = sweep_write | write;
  assign memory_word = init_busy ? INITIAL_WORD : write_word;

  always_comb begin
    if (read) begin
      address = read_tone;
    end else if (init_busy) begin
      address = sweep_tone;
    end else begin
      address = write_tone;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : memories
    sram_512x64 u_memory (
      .clk     (clk),
      .scan_en (scan_en),
      .read    (read),
      .write   (memory_write),
      .addr    (address),
      .wdata   (memory_word[64*k +: 64]),
      .rdata   (read_word[64*k +: 64])
    );
  end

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
      assert (!(read && memory_write)) else $error("state_store: SRAM read and write in one cycle");
    end
  end

  // READ CAPTURE
  // The macro's clock-to-output leaves no room for logic, so its data goes
  // straight into flops whose clock runs only after a read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    state_word <= read_word;
  end

endmodule
