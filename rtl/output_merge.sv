// Joins cleaned lanes and read-back responses in acceptance order at the east end.
module output_merge
  import straiten_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // RETURN ITEM, CYCLE 3
  input  logic         item_valid,
  input  logic         item_response,
  input  logic [3:0]   item_opcode,
  input  logic         item_symbol,
  input  logic [8:0]   item_tone,
  input  logic [63:0]  item_value,

  // MERGE REGISTERS, CYCLE 15
  input  logic [3:0]   clean_valid,
  input  logic [127:0] clean_data,

  // TO THE OUTPUT FIFO
  output logic         write,
  output logic         write_type,
  output logic         write_symbol,
  output logic [8:0]   write_tone,
  output logic [127:0] write_data
);

  // The item register is in cycle 3, so a response flag needs one stage for
  // each cycle from 4 to the merge cycle, OUT_CYCLE - 1.
  localparam int DUE_STAGES   = OUT_CYCLE - 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS   = 4 + 1 + 9 + 64;

  logic [ENTRY_BITS-1:0]   queue [DEPTH];
  logic [DEPTH-1:0]        queue_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DUE_STAGES:1]     response_due;
  logic                    tone_arrival;
  logic                    response_arrival;
  logic [3:0]              entry_opcode;
  logic                    entry_symbol;
  logic [8:0]              entry_tone;
  logic [63:0]             entry_value;

  // PENDING QUEUE
  // Every tone and read-back reserved an output entry at acceptance, so at
  // most DEPTH items are between acceptance and the FIFO.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (item_valid) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (item_valid && write_pointer == POINTER_BITS'(entry)),
      .scan_en (scan_en),
      .gclk    (queue_clk[entry])
    );

    logic [ENTRY_BITS-1:0] content;

    always_ff @(posedge queue_clk[entry]) begin
      content <= {item_opcode, item_symbol, item_tone, item_value};
    end

    assign queue[entry] = content;
  end

  assign {entry_opcode, entry_symbol, entry_tone, entry_value} = queue[read_pointer];

  // RESPONSE TIMING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_due <= '0;
    end else begin
      response_due <= {response_due[DUE_STAGES-1:1], item_valid & item_response};
    end
  end

  // ARRIVALS
  assign tone_arrival     = &clean_valid;
  assign response_arrival = response_due[DUE_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
    end else if (write) begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // FIFO ENTRY
  assign write        = tone_arrival | response_arrival;
  assign write_type   = response_arrival;
  assign write_symbol = entry_symbol;
  assign write_tone   = entry_tone;
  assign write_data   = response_arrival ? {entry_opcode, 60'd0, entry_value} : clean_data;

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

  // LOCKSTEP CHECKS
  always_ff @(posedge clk) begin
    if (reset_n && armed == 16'h5A3C) begin
      assert (clean_valid == 4'h0 || clean_valid == 4'hF)
        else $error("output_merge: partitions returned a tone in different cycles");
      assert (!(tone_arrival && response_arrival))
        else $error("output_merge: tone and response due in one cycle");
    end
  end

endmodule
