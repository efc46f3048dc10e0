// Output FIFO whose head register drives the output link.
module output_fifo #(
  parameter int DEPTH = 4                 // entries including the head
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // FROM THE MERGE
  input  logic         write,
  input  logic         write_type,
  input  logic         write_symbol,
  input  logic [8:0]   write_tone,
  input  logic [127:0] write_data,

  // OUTPUT LINK
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_type,
  output logic         out_symbol,
  output logic [8:0]   out_tone,
  output logic [127:0] out_data,

  // CREDIT
  output logic         pop                // registered transfer
);

  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);
  localparam int ENTRY_BITS   = 1 + 1 + 9 + 128;

  logic [ENTRY_BITS-1:0]   storage [STORE_DEPTH];
  logic [STORE_DEPTH-1:0]  storage_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    stored_any;
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    transfer;
  logic                    direct;
  logic                    store;
  logic                    unload;
  logic                    head_load;
  logic                    head_clk;

  assign write_entry = {write_type, write_symbol, write_tone, write_data};
  assign transfer    = out_valid & out_ready;
  assign stored_any  = (stored != '0);

  // An entry goes straight to an empty head only when nothing is stored, which
  // keeps the order and gives the fixed latency when out_ready stays high.
  assign direct    = write & ~out_valid & ~stored_any;
  assign store     = write & ~direct;
  assign unload    = stored_any & (~out_valid | transfer);
  assign head_load = direct | unload;

  // STORAGE
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (store && write_pointer == POINTER_BITS'(entry)),
      .scan_en (scan_en),
      .gclk    (storage_clk[entry])
    );

    logic [ENTRY_BITS-1:0] content;

    always_ff @(posedge storage_clk[entry]) begin
      content <= write_entry;
    end

    assign storage[entry] = content;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store && !unload) begin
        stored <= stored + 1'b1;
      end else if (!store && unload) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // HEAD REGISTER
  assign head_entry = stored_any ? storage[read_pointer] : write_entry;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {out_type, out_symbol, out_tone, out_data} <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      pop       <= 1'b0;
    end else begin
      out_valid <= head_load | (out_valid & ~transfer);
      pop       <= transfer;
    end
  end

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

  // OVERFLOW CHECK
  always_ff @(posedge clk) begin
    if (reset_n && armed == 16'h5A3C) begin
      assert (!(store && stored == COUNT_BITS'(STORE_DEPTH) && !unload))
        else $error("output_fifo: write into a full FIFO");
    end
  end

endmodule
