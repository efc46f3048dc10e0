// Equalizer link input register, acceptance rules and hazard tracking.
module input_stage
  import straiten_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         eq_reset_n,     // reset pin, unregistered

  // EQUALIZER LINK
  input  logic         eq_valid,
  output logic         eq_ready,
  input  logic         eq_type,
  input  logic         eq_symbol,
  input  logic [8:0]   eq_tone,
  input  logic [127:0] eq_data,

  // STATUS
  input  logic         table_busy,
  input  logic [3:0]   init_busy,
  input  logic         credit_return,

  // ACCEPTED BEAT
  output logic         accept_tone,
  output logic         accept_table_write,
  output logic         accept_table_read,
  output logic         accept_register_read,
  output logic         accept_lambda,
  output logic         accept_enable,
  output logic         accept_clear,
  output logic         beat_symbol,
  output logic [8:0]   beat_tone,
  output logic [127:0] beat_data
);

  // OPCODES
  localparam logic [3:0] OPCODE_TONE_WRITE    = 4'h1;
  localparam logic [3:0] OPCODE_LAMBDA_WRITE  = 4'h2;
  localparam logic [3:0] OPCODE_ENABLE_WRITE  = 4'h3;
  localparam logic [3:0] OPCODE_CLEAR         = 4'h4;
  localparam logic [3:0] OPCODE_TONE_READ     = 4'h5;
  localparam logic [3:0] OPCODE_REGISTER_READ = 4'h6;

  // HAZARD WINDOWS
  // Counters are loaded in the accepting cycle a and seen as W in cycle a+1.
  // A beat judged in cycle t is accepted in t+1, so the counter blocks it
  // exactly while t - a <= W. A repeated tone needs its read (end of cycle
  // t+1+STATE_READ_CYCLE) after the write-back (end of a+WRITEBACK_CYCLE).
  // A configuration beat needs the write-back finished before it is accepted.
  localparam int READ_WINDOW   = WRITEBACK_CYCLE - STATE_READ_CYCLE - 1;
  localparam int CONFIG_WINDOW = WRITEBACK_CYCLE - 1;
  localparam int COUNT_BITS    = $clog2(CONFIG_WINDOW + 1);
  localparam int HAZARD_SLOTS  = READ_WINDOW / TONE_INTERVAL + 1;
  localparam int SLOT_BITS     = (HAZARD_SLOTS > 1) ? $clog2(HAZARD_SLOTS) : 1;
  localparam int PHASE_BITS    = $clog2(TONE_INTERVAL);
  localparam int CREDIT_BITS   = $clog2(OUTPUT_DEPTH + 1);

  typedef enum logic [1:0] {
    PORT_READY,
    PORT_WAIT_RISE,
    PORT_WAIT_FALL
  } port_state_t;

  logic                                     beat_type;
  logic [3:0]                               beat_opcode;
  logic                                     ready_q;
  logic                                     ready_next;
  logic [PHASE_BITS-1:0]                    phase;
  logic                                     grid_next;
  logic [SLOT_BITS-1:0]                     slot_next;
  logic [HAZARD_SLOTS-1:0][8:0]             slot_tone;
  logic [HAZARD_SLOTS-1:0][COUNT_BITS-1:0]  slot_count;
  logic [HAZARD_SLOTS-1:0]                  slot_match;
  logic                                     read_hazard;
  logic [COUNT_BITS-1:0]                    writeback_count;
  logic                                     tones_pending;
  logic                                     credit_return_q;
  logic                                     reserve;
  logic [CREDIT_BITS-1:0]                   reserved;
  logic                                     credit_ok;
  logic [3:0]                               busy_seen;     // west copy of init_busy
  port_state_t                              port_state [4];
  logic [3:0]                               port_ready;
  logic [3:0]                               offer_opcode;
  logic                                     offer_read;
  logic                                     offer_waits;
  logic                                     admit;

  // INPUT REGISTER
  // The link holds an offered beat until it is taken, so the copy made in
  // the cycle before acceptance is the accepted beat.
  always_ff @(posedge clk) begin
    beat_type   <= eq_type;
    beat_symbol <= eq_symbol;
    beat_tone   <= eq_tone;
    beat_data   <= eq_data;
  end

  // ACCEPTED BEAT
  assign eq_ready    = ready_q;
  assign beat_opcode = beat_data[127:124];

  assign accept_tone          = ready_q & ~beat_type;
  assign accept_table_write   = ready_q & beat_type & (beat_opcode == OPCODE_TONE_WRITE);
  assign accept_lambda        = ready_q & beat_type & (beat_opcode == OPCODE_LAMBDA_WRITE);
  assign accept_enable        = ready_q & beat_type & (beat_opcode == OPCODE_ENABLE_WRITE);
  assign accept_clear         = ready_q & beat_type & (beat_opcode == OPCODE_CLEAR);
  assign accept_table_read    = ready_q & beat_type & (beat_opcode == OPCODE_TONE_READ);
  assign accept_register_read = ready_q & beat_type & (beat_opcode == OPCODE_REGISTER_READ);

  // TONE INTERVAL GRID
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (grid_next) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign grid_next = (phase == PHASE_BITS'(TONE_INTERVAL - 1));

  // READ-AFTER-WRITE SLOTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_next <= '0;
    end else if (accept_tone) begin
      if (slot_next == SLOT_BITS'(HAZARD_SLOTS - 1)) begin
        slot_next <= '0;
      end else begin
        slot_next <= slot_next + 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < HAZARD_SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_count[slot] <= '0;
      end else if (accept_tone && slot_next == SLOT_BITS'(slot)) begin
        slot_count[slot] <= COUNT_BITS'(READ_WINDOW);
      end else if (slot_count[slot] != '0) begin
        slot_count[slot] <= slot_count[slot] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (accept_tone && slot_next == SLOT_BITS'(slot)) begin
        slot_tone[slot] <= beat_tone;
      end
    end

    assign slot_match[slot] = (slot_count[slot] != '0) & (slot_tone[slot] == eq_tone);
  end

  assign read_hazard = |slot_match;

  // WRITE-BACK WAIT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_count <= '0;
    end else if (accept_tone) begin
      writeback_count <= COUNT_BITS'(CONFIG_WINDOW);
    end else if (writeback_count != '0) begin
      writeback_count <= writeback_count - 1'b1;
    end
  end

  assign tones_pending = (writeback_count != '0);

  // OUTPUT CREDIT
  // Every tone and read-back holds one output entry from acceptance until its
  // transfer on the output link is seen here, two registers later.
  assign reserve = accept_tone | accept_table_read | accept_register_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= 1'b0;
      reserved        <= '0;
    end else begin
      credit_return_q <= credit_return;
      if (reserve && !credit_return_q) begin
        reserved <= reserved + 1'b1;
      end else if (!reserve && credit_return_q) begin
        reserved <= reserved - 1'b1;
      end
    end
  end

  assign credit_ok = (reserved < CREDIT_BITS'(OUTPUT_DEPTH));

  // PORT INITIALISATION
  // A port is ready again only after its init_busy has been seen high and
  // then low, because the partition raises it a few cycles after the clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_seen <= 4'hF;
    end else begin
      busy_seen <= init_busy;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        port_state[port] <= PORT_WAIT_RISE;
      end else if (accept_clear && beat_data[port]) begin
        port_state[port] <= PORT_WAIT_RISE;
      end else begin
        case (port_state[port])
          PORT_WAIT_RISE: begin
            if (busy_seen[port]) begin
              port_state[port] <= PORT_WAIT_FALL;
            end
          end
          PORT_WAIT_FALL: begin
            if (!busy_seen[port]) begin
              port_state[port] <= PORT_READY;
            end
          end
          default: begin
            port_state[port] <= PORT_READY;
          end
        endcase
      end
    end

    assign port_ready[port] = (port_state[port] == PORT_READY);
  end

  // READY
  // eq_ready for the next cycle is judged on the beat offered now. A beat
  // taken in this cycle is still on the link, so ready falls for one cycle.
  assign offer_opcode = eq_data[127:124];
  assign offer_read   = (offer_opcode == OPCODE_TONE_READ) | (offer_opcode == OPCODE_REGISTER_READ);
  assign offer_waits  = (offer_opcode == OPCODE_LAMBDA_WRITE) | (offer_opcode == OPCODE_ENABLE_WRITE) |
                        (offer_opcode == OPCODE_CLEAR);

  always_comb begin
    if (!eq_type) begin
      admit = grid_next & ~read_hazard & credit_ok;
    end else if (offer_read) begin
      admit = credit_ok;
    end else if (offer_waits) begin
      admit = ~tones_pending;
    end else begin
      admit = 1'b1;
    end
  end

  // Ready also takes the unregistered reset, because reset_n lags the pin by
  // a cycle. Judged on reset_n alone, eq_ready could rise in the second reset
  // cycle and take a beat that the reset then loses.
  assign ready_next = eq_valid & eq_reset_n & ~ready_q & ~table_busy & (&port_ready) & admit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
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

  // LINK RULE
  // A beat taken in the first reset cycle is lost with the beats in flight,
  // so the sender is free to change or withdraw it there.
  always_ff @(posedge clk) begin
    if (reset_n && armed == 16'h5A3C && eq_reset_n && ready_q) begin
      assert (eq_valid && eq_type == beat_type && eq_symbol == beat_symbol && eq_tone == beat_tone &&
              eq_data == beat_data)
        else $error("input_stage: beat changed or withdrawn before the transfer");
    end
  end

  // NO ACCEPTANCE IN RESET
  always_ff @(posedge clk) begin
    if (armed == 16'h5A3C) begin
      assert (!(ready_q && !reset_n))
        else $error("input_stage: eq_ready high while the input stage is in reset");
    end
  end

endmodule
