// RLS update of one tone's state on NUM_CMAC complex MAC units in a fixed modulo schedule.
module update_engine
  import straiten_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_n,
  input  logic               tone_valid,       // cycle 3: a tone's state is read
  input  logic [8:0]         tone,
  input  logic               start,            // cycle 8: the tone is to be updated
  input  logic [2:0][31:0]   reference_now,    // r[i] in cycle 8
  input  logic [2:0][31:0]   reference_held,   // r[i] from cycle 9
  input  logic [31:0]        error,            // eps from cycle 15
  input  logic [255:0]       state_word,       // from cycle 5
  input  logic [15:0]        lambda_value,     // L
  input  logic [16:0]        inverse,          // IL
  input  logic [9:0]         floor_value,      // F
  output logic               write,
  output logic [8:0]         write_tone,
  output logic [255:0]       write_word
);

  // SCHEDULE
  // One row per multiply slot: the cycle of the multiply after the tone's
  // acceptance, the unit and the operation. Operands are loaded one cycle
  // before the slot, the accumulator holds the result two cycles after it and
  // the scaled result follows two cycles later. A rank-one or tap step takes
  // one cycle more to reach its entry, so a DIAGONAL or UPPER slot comes at
  // least seven cycles after the RANK slots whose entries it reads. Every
  // unit uses each slot modulo TONE_INTERVAL at most once, so consecutive
  // tones never collide.
  //
  //   MATRIX     U[row] += M[row][column] r[column]
  //   QUADRATIC  S += Re(conj(r[row]) u[row])
  //   GAIN       k[row] = gm u[row]
  //   RANK       dM[row][column] = k[row] conj(u[column])
  //   TAP        k[row] conj(eps), the tap step of W[row]
  //   DIAGONAL   (A[row][row], A[column][column]) IL, one lane when row = column
  //   UPPER      A[row][column] IL
  typedef enum logic [2:0] {
    MATRIX,
    QUADRATIC,
    GAIN,
    RANK,
    TAP,
    DIAGONAL,
    UPPER
  } operation_t;

  typedef struct packed {
    logic [7:0] slot;
    logic [1:0] unit;
    operation_t operation;
    logic [1:0] row;
    logic [1:0] column;
  } slot_t;

  localparam int SLOT_COUNT = 29;

  localparam slot_t SCHEDULE_ONE [SLOT_COUNT] = '{
    '{ 9, 0, MATRIX,    0, 0}, '{10, 0, MATRIX,    0, 1}, '{11, 0, MATRIX,    0, 2},
    '{12, 0, MATRIX,    1, 0}, '{13, 0, MATRIX,    1, 1}, '{14, 0, MATRIX,    1, 2},
    '{15, 0, MATRIX,    2, 0}, '{16, 0, MATRIX,    2, 1}, '{17, 0, MATRIX,    2, 2},
    '{22, 0, QUADRATIC, 0, 0}, '{23, 0, QUADRATIC, 1, 1}, '{24, 0, QUADRATIC, 2, 2},
    '{39, 0, GAIN,      0, 0}, '{40, 0, GAIN,      1, 1}, '{41, 0, GAIN,      2, 2},
    '{43, 0, RANK,      0, 0}, '{44, 0, RANK,      1, 1}, '{45, 0, RANK,      2, 2},
    '{46, 0, RANK,      0, 1}, '{47, 0, RANK,      1, 2}, '{48, 0, RANK,      0, 2},
    '{49, 0, TAP,       0, 0}, '{50, 0, TAP,       1, 1}, '{51, 0, TAP,       2, 2},
    '{52, 0, DIAGONAL,  0, 1}, '{53, 0, DIAGONAL,  2, 2},
    '{54, 0, UPPER,     0, 1}, '{55, 0, UPPER,     1, 2}, '{56, 0, UPPER,     0, 2}
  };

  localparam slot_t SCHEDULE_TWO [SLOT_COUNT] = '{
    '{ 9, 0, MATRIX,    0, 0}, '{ 9, 1, MATRIX,    1, 0},
    '{10, 0, MATRIX,    0, 1}, '{10, 1, MATRIX,    1, 1},
    '{11, 0, MATRIX,    0, 2}, '{11, 1, MATRIX,    1, 2},
    '{12, 0, MATRIX,    2, 0}, '{13, 0, MATRIX,    2, 1}, '{14, 0, MATRIX,    2, 2},
    '{19, 0, QUADRATIC, 0, 0}, '{20, 0, QUADRATIC, 1, 1}, '{21, 0, QUADRATIC, 2, 2},
    '{36, 1, GAIN,      0, 0}, '{37, 1, GAIN,      1, 1}, '{38, 1, GAIN,      2, 2},
    '{40, 0, RANK,      0, 0}, '{40, 1, RANK,      0, 1},
    '{41, 0, RANK,      1, 1}, '{41, 1, RANK,      1, 2},
    '{42, 0, RANK,      2, 2}, '{42, 1, RANK,      0, 2},
    '{43, 1, TAP,       0, 0}, '{44, 1, TAP,       1, 1}, '{45, 1, TAP,       2, 2},
    '{47, 0, UPPER,     0, 1},
    '{48, 0, DIAGONAL,  0, 1}, '{48, 1, UPPER,     1, 2},
    '{49, 0, DIAGONAL,  2, 2}, '{49, 1, UPPER,     0, 2}
  };

  localparam slot_t SCHEDULE_THREE [SLOT_COUNT] = '{
    '{ 9, 0, MATRIX,    0, 0}, '{ 9, 1, MATRIX,    1, 0}, '{ 9, 2, MATRIX,    2, 0},
    '{10, 0, MATRIX,    0, 1}, '{10, 1, MATRIX,    1, 1}, '{10, 2, MATRIX,    2, 1},
    '{11, 0, MATRIX,    0, 2}, '{11, 1, MATRIX,    1, 2}, '{11, 2, MATRIX,    2, 2},
    '{16, 0, QUADRATIC, 0, 0}, '{17, 0, QUADRATIC, 1, 1}, '{18, 0, QUADRATIC, 2, 2},
    '{33, 1, GAIN,      0, 0}, '{33, 2, GAIN,      1, 1}, '{34, 1, GAIN,      2, 2},
    '{37, 0, RANK,      0, 0}, '{37, 1, RANK,      1, 1}, '{37, 2, RANK,      0, 1},
    '{38, 0, RANK,      2, 2}, '{38, 1, RANK,      1, 2}, '{38, 2, RANK,      0, 2},
    '{39, 0, TAP,       0, 0}, '{39, 1, TAP,       1, 1}, '{39, 2, TAP,       2, 2},
    '{44, 0, UPPER,     0, 1}, '{44, 2, DIAGONAL,  0, 1},
    '{45, 0, DIAGONAL,  2, 2}, '{45, 1, UPPER,     0, 2}, '{46, 1, UPPER,     1, 2}
  };

  function automatic slot_t entry(input int n);
    case (NUM_CMAC)
      1: return SCHEDULE_ONE[n];
      2: return SCHEDULE_TWO[n];
      default: return SCHEDULE_THREE[n];
    endcase
  endfunction

  // STAGE CYCLES, derived from the schedule
  function automatic int last_cycle(input operation_t operation, input int offset);
    int cycle;
    cycle = 0;
    for (int n = 0; n < SLOT_COUNT; n++) begin
      if (entry(n).operation == operation && int'(entry(n).slot) + offset > cycle) begin
        cycle = int'(entry(n).slot) + offset;
      end
    end
    return cycle;
  endfunction

  function automatic int first_cycle(input operation_t operation, input int offset);
    int cycle;
    cycle = 1000;
    for (int n = 0; n < SLOT_COUNT; n++) begin
      if (entry(n).operation == operation && int'(entry(n).slot) + offset < cycle) begin
        cycle = int'(entry(n).slot) + offset;
      end
    end
    return cycle;
  endfunction

  function automatic int larger(input int x, input int y);
    return (x > y) ? x : y;
  endfunction

  localparam int FIRST_VECTOR = first_cycle(MATRIX, 2) + 2;        // first U in an accumulator
  localparam int MATRIX_DONE = last_cycle(MATRIX, 2);              // last U in an accumulator
  localparam int VECTOR_READY = MATRIX_DONE + 2;                   // u and su registered
  localparam int QUADRATIC_DONE = last_cycle(QUADRATIC, 2);        // S in its accumulator
  localparam int DIAGONAL_DONE = last_cycle(DIAGONAL, 5);          // capped diagonal registered
  localparam int UPPER_DONE = last_cycle(UPPER, 5);                // off-diagonal registered
  localparam int NORMALISE_CYCLE = WRITEBACK_CYCLE - 1;
  localparam int ERROR_READY = CLEAN_CYCLE + 1;                    // eps registered

  // Per-tone values that outlive a tone interval get one copy per interval.
  localparam int STATE_READY = STATE_READ_CYCLE + 2;
  localparam int TONE_READY = STATE_READ_CYCLE + 1;
  localparam int MATRIX_LEVELS = (last_cycle(RANK, 4) - STATE_READY) / TONE_INTERVAL + 1;
  localparam int TAP_LEVELS = (last_cycle(TAP, 4) - STATE_READY) / TONE_INTERVAL + 1;
  localparam int EXPONENT_LEVELS = (DIAGONAL_DONE - STATE_READY) / TONE_INTERVAL + 1;
  localparam int TONE_LEVELS = (WRITEBACK_CYCLE - TONE_READY) / TONE_INTERVAL + 1;
  localparam int VECTOR_LEVELS =
    (larger(last_cycle(RANK, -1), last_cycle(GAIN, -1)) - VECTOR_READY) / TONE_INTERVAL + 1;
  localparam int ERROR_LEVELS = (last_cycle(TAP, -1) - ERROR_READY) / TONE_INTERVAL + 1;
  localparam int SHIFT_READY = QUADRATIC_DONE + 4;
  localparam int SHIFT_LEVELS = (larger(last_cycle(RANK, 2), last_cycle(TAP, 2)) - SHIFT_READY) / TONE_INTERVAL + 1;

  function automatic int level(input int cycle, input int ready);
    return (cycle - ready) / TONE_INTERVAL;
  endfunction

  // ENTRY READS
  // A step entry is loaded at the end of its RANK or TAP slot + 5. Each read
  // must come after this tone's load and no later than the cycle of the next
  // tone's load, one interval on. DIAGONAL and UPPER read the rank-one
  // entries in the cycle before their slot, the normaliser reads the upper
  // entries at NORMALISE_CYCLE and the write-back the taps at WRITEBACK_CYCLE.
  function automatic int read_faults(input int read, input int written);
    return (read <= written || read > written + TONE_INTERVAL) ? 1 : 0;
  endfunction

  function automatic int entry_hazards();
    int faults;
    faults = 0;
    for (int r = 0; r < SLOT_COUNT; r++) begin
      automatic slot_t producer = entry(r);
      automatic int written = int'(producer.slot) + 5;
      if (producer.operation == TAP) begin
        faults += read_faults(WRITEBACK_CYCLE, written);
      end
      if (producer.operation == RANK && producer.row != producer.column) begin
        faults += read_faults(WRITEBACK_CYCLE - 1, written);
      end
      if (producer.operation == RANK) begin
        for (int d = 0; d < SLOT_COUNT; d++) begin
          automatic slot_t consumer = entry(d);
          automatic logic reads = 1'b0;
          if (consumer.operation == DIAGONAL && producer.row == producer.column) begin
            reads = (consumer.row == producer.row) || (consumer.column == producer.row);
          end else if (consumer.operation == UPPER && producer.row != producer.column) begin
            reads = (consumer.row == producer.row) && (consumer.column == producer.column);
          end
          if (reads) begin
            faults += read_faults(int'(consumer.slot) - 1, written);
          end
        end
      end
    end
    return faults;
  endfunction

  localparam int ENTRY_HAZARDS = entry_hazards();

  // Counts pairs of slots that share a unit and a phase of the tone interval.
  function automatic int slot_collisions();
    int faults;
    faults = 0;
    for (int n = 0; n < SLOT_COUNT; n++) begin
      for (int m = n + 1; m < SLOT_COUNT; m++) begin
        if (entry(n).unit == entry(m).unit
            && int'(entry(n).slot) % TONE_INTERVAL == int'(entry(m).slot) % TONE_INTERVAL) begin
          faults++;
        end
      end
    end
    return faults;
  endfunction

  localparam int SLOT_COLLISIONS = slot_collisions();

  // TONE AGE
  // active[c] is high in cycle c after the acceptance of a tone that updates.
  logic [WRITEBACK_CYCLE:8] active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active[WRITEBACK_CYCLE:9] <= '0;
    end else begin
      active[WRITEBACK_CYCLE:9] <= active[WRITEBACK_CYCLE-1:8];
    end
  end

  assign active[8] = start;

  // PER-TONE COPIES
  logic [8:0]                               tone_held;
  logic                                     tone_clk;
  logic [TONE_LEVELS-1:0]                   tone_copy;
  logic [MATRIX_LEVELS-1:0]                 matrix_copy;
  logic [TAP_LEVELS-1:0]                    tap_copy;
  logic [EXPONENT_LEVELS-1:0]               exponent_copy;
  logic [VECTOR_LEVELS-1:0]                 vector_copy;
  logic [ERROR_LEVELS-1:0]                  error_copy;
  logic [SHIFT_LEVELS-1:0]                  shift_copy;
  logic [TONE_LEVELS-1:0][8:0]              tones;
  logic [MATRIX_LEVELS-1:0][143:0]          matrices;     // D[0..2], O[0][1], O[0][2], O[1][2]
  logic [TAP_LEVELS-1:0][95:0]              taps;
  logic [EXPONENT_LEVELS-1:0][5:0]          exponents;
  logic [VECTOR_LEVELS-1:0][2:0][31:0]      vectors;      // u
  logic [ERROR_LEVELS-1:0][31:0]            errors;
  logic [SHIFT_LEVELS-1:0][15:0]            shifts;       // sw in the low byte, sp in the high byte
  logic signed [7:0]                        tap_shift;
  logic signed [7:0]                        rank_shift;
  logic [2:0][31:0]                         vector;
  logic [4:0]                               vector_shift;

  // The tone index on the pins is only valid in cycle 3.
  clock_gate u_tone_gate (
    .clk     (clk),
    .enable  (tone_valid),
    .scan_en (scan_en),
    .gclk    (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    tone_held <= tone;
  end

  always_comb begin
    tone_copy = '0;
    matrix_copy = '0;
    tap_copy = '0;
    exponent_copy = '0;
    vector_copy = '0;
    error_copy = '0;
    shift_copy = '0;
    for (int k = 1; k < TONE_LEVELS; k++) begin
      tone_copy[k] = active[TONE_READY + k * TONE_INTERVAL - 1];
    end
    for (int k = 1; k < MATRIX_LEVELS; k++) begin
      matrix_copy[k] = active[STATE_READY + k * TONE_INTERVAL - 1];
    end
    for (int k = 1; k < TAP_LEVELS; k++) begin
      tap_copy[k] = active[STATE_READY + k * TONE_INTERVAL - 1];
    end
    for (int k = 1; k < EXPONENT_LEVELS; k++) begin
      exponent_copy[k] = active[STATE_READY + k * TONE_INTERVAL - 1];
    end
    for (int k = 1; k < VECTOR_LEVELS; k++) begin
      vector_copy[k] = active[VECTOR_READY + k * TONE_INTERVAL - 1];
    end
    for (int k = 1; k < ERROR_LEVELS; k++) begin
      error_copy[k] = active[ERROR_READY + k * TONE_INTERVAL - 1];
    end
    for (int k = 1; k < SHIFT_LEVELS; k++) begin
      shift_copy[k] = active[SHIFT_READY + k * TONE_INTERVAL - 1];
    end
  end

  interval_delay #(.WIDTH(9), .LEVELS(TONE_LEVELS)) u_tones (
    .clk     (clk),
    .scan_en (scan_en),
    .copy    (tone_copy),
    .first   (tone_held),
    .level   (tones)
  );

  interval_delay #(.WIDTH(144), .LEVELS(MATRIX_LEVELS)) u_matrices (
    .clk     (clk),
    .scan_en (scan_en),
    .copy    (matrix_copy),
    .first   (state_word[143:0]),
    .level   (matrices)
  );

  interval_delay #(.WIDTH(96), .LEVELS(TAP_LEVELS)) u_taps (
    .clk     (clk),
    .scan_en (scan_en),
    .copy    (tap_copy),
    .first   (state_word[239:144]),
    .level   (taps)
  );

  interval_delay #(.WIDTH(6), .LEVELS(EXPONENT_LEVELS)) u_exponents (
    .clk     (clk),
    .scan_en (scan_en),
    .copy    (exponent_copy),
    .first   (state_word[245:240]),
    .level   (exponents)
  );

  interval_delay #(.WIDTH(96), .LEVELS(VECTOR_LEVELS)) u_vectors (
    .clk     (clk),
    .scan_en (scan_en),
    .copy    (vector_copy),
    .first   (vector),
    .level   (vectors)
  );

  interval_delay #(.WIDTH(32), .LEVELS(ERROR_LEVELS)) u_errors (
    .clk     (clk),
    .scan_en (scan_en),
    .copy    (error_copy),
    .first   (error),
    .level   (errors)
  );

  interval_delay #(.WIDTH(16), .LEVELS(SHIFT_LEVELS)) u_shifts (
    .clk     (clk),
    .scan_en (scan_en),
    .copy    (shift_copy),
    .first   ({rank_shift, tap_shift}),
    .level   (shifts)
  );

  // FIELD ACCESS
  function automatic int upper_index(input int row, input int column);
    return row + column - 1;            // 01 -> 0, 02 -> 1, 12 -> 2
  endfunction

  function automatic logic [15:0] matrix_field(input int cycle, input int field);
    return matrices[level(cycle, STATE_READY)][16*field +: 16];
  endfunction

  function automatic logic [5:0] exponent_at(input int cycle);
    return exponents[level(cycle, STATE_READY)];
  endfunction

  function automatic logic [31:0] vector_at(input int cycle, input int row);
    return vectors[level(cycle, VECTOR_READY)][row];
  endfunction

  function automatic logic [31:0] reference_at(input int cycle, input int row);
    return (cycle == BC_DATA_CYCLE + 1) ? reference_now[row] : reference_held[row];
  endfunction

  // UNIT SIGNALS
  logic [NUM_CMAC-1:0]              issue;
  logic [NUM_CMAC-1:0]              accumulate;
  logic signed [18:0]               a_re [NUM_CMAC];
  logic signed [18:0]               a_im [NUM_CMAC];
  logic signed [17:0]               b_re [NUM_CMAC];
  logic signed [17:0]               b_im [NUM_CMAC];
  logic signed [34:0]               acc_re [NUM_CMAC];
  logic signed [34:0]               acc_im [NUM_CMAC];
  logic [NUM_CMAC-1:0]              scale;
  logic [NUM_CMAC-1:0]              clamp;
  logic signed [7:0]                shift [NUM_CMAC];
  logic signed [18:0]               scaled_re [NUM_CMAC];
  logic signed [18:0]               scaled_im [NUM_CMAC];
  logic [15:0]                      gain_reciprocal;
  logic                             mantissa_valid;
  logic [15:0]                      mantissa;
  logic [2:0]                       vector_capture;
  logic [2:0][69:0]                 vector_value;
  logic signed [34:0]               quadratic;
  logic [2:0]                       gain_load;
  logic [2:0][31:0]                 gain_next;
  logic [2:0][31:0]                 gain;              // k
  logic [2:0]                       diagonal_load;
  logic [2:0][18:0]                 diagonal_next;
  logic [2:0][18:0]                 held_diagonal;     // A[i][i]
  logic [2:0]                       upper_load;
  logic [2:0][37:0]                 upper_next;
  logic [2:0][37:0]                 held_upper;        // A[i][j], order 01, 02, 12
  logic [2:0]                       tap_load;
  logic [2:0][31:0]                 tap_next;
  logic [2:0][31:0]                 new_taps;
  logic [2:0]                       scaled_diagonal_load;
  logic [2:0][18:0]                 scaled_diagonal_next;
  logic [2:0][18:0]                 scaled_diagonal;   // B[i][i] after the cap
  logic [2:0]                       capped_next;
  logic [2:0]                       capped;
  logic [2:0]                       scaled_upper_load;
  logic [2:0][37:0]                 scaled_upper_next;
  logic [2:0][37:0]                 scaled_upper;      // B[i][j] before the capped-lane rule
  logic [NUM_CMAC-1:0]              step_load;
  logic [NUM_CMAC-1:0]              step_subtract;
  logic [NUM_CMAC-1:0]              field_load;
  logic [NUM_CMAC-1:0]              field_subtract;
  logic signed [19:0]               field_re_next [NUM_CMAC];
  logic signed [19:0]               field_im_next [NUM_CMAC];
  logic signed [19:0]               step_field_re [NUM_CMAC];
  logic signed [19:0]               step_field_im [NUM_CMAC];
  logic signed [19:0]               step_re [NUM_CMAC];
  logic signed [19:0]               step_im [NUM_CMAC];
  logic [143:0]                     matrix_fields;
  logic [5:0]                       exponent_next;

  // STEP ARITHMETIC
  // Each diagonal entry of A takes 16 LSB more than M - dM. The loading is
  // larger than the rounding error of u, k, dM, the 1/lambda scaling and
  // the normalisation together, so A stays positive definite when an update
  // removes nearly all of P along r.
  localparam logic [19:0] DIAGONAL_LOADING = 20'd16;

  // A[i][i] = max(0, D[i] - dM[i][i])
  function automatic logic [18:0] clamped_diagonal(input logic signed [19:0] sum);
    return sum[19] ? '0 : 19'(sum);
  endfunction

  // W[i] = sat16(W[i] + step), one part
  function automatic logic [15:0] saturated_tap(input logic signed [19:0] sum);
    if (sum > 20'sd32767) begin
      return 16'h7fff;
    end else if (sum < -20'sd32768) begin
      return 16'h8000;
    end
    return 16'(sum);
  endfunction

  // The cap 2^(14+E) is above every scaled diagonal entry once E exceeds 4.
  function automatic logic over_cap(input logic signed [18:0] value, input logic [5:0] exponent);
    return (exponent <= 6'd4) && (20'(value) > (20'd1 << (exponent + 6'd14)));
  endfunction

  function automatic logic [18:0] capped_value(input logic signed [18:0] value, input logic [5:0] exponent);
    return over_cap(value, exponent) ? 19'(20'd1 << (exponent + 6'd14)) : value;
  endfunction

  // OPERAND SELECTION
  // Conjugates are formed here, where a negated 16-bit part still fits the
  // operand, so the units always multiply a * b.
  always_comb begin
    for (int unit = 0; unit < NUM_CMAC; unit++) begin
      issue[unit] = 1'b0;
      accumulate[unit] = 1'b0;
      a_re[unit] = '0;
      a_im[unit] = '0;
      b_re[unit] = '0;
      b_im[unit] = '0;
    end
    for (int n = 0; n < SLOT_COUNT; n++) begin
      automatic int cycle = int'(entry(n).slot) - 1;
      automatic int unit = int'(entry(n).unit);
      automatic int row = int'(entry(n).row);
      automatic int column = int'(entry(n).column);
      automatic logic signed [18:0] next_a_re = '0;
      automatic logic signed [18:0] next_a_im = '0;
      automatic logic signed [17:0] next_b_re = '0;
      automatic logic signed [17:0] next_b_im = '0;
      automatic logic next_accumulate = 1'b0;
      case (entry(n).operation)
        MATRIX: begin
          if (row == column) begin
            next_a_re = 19'(matrix_field(cycle, row));
          end else if (row < column) begin
            next_a_re = 19'($signed(matrix_field(cycle, 3 + 2 * upper_index(row, column))));
            next_a_im = 19'($signed(matrix_field(cycle, 4 + 2 * upper_index(row, column))));
          end else begin
            next_a_re = 19'($signed(matrix_field(cycle, 3 + 2 * upper_index(column, row))));
            next_a_im = -19'($signed(matrix_field(cycle, 4 + 2 * upper_index(column, row))));
          end
          next_b_re = 18'($signed(reference_at(cycle, column)[15:0]));
          next_b_im = 18'($signed(reference_at(cycle, column)[31:16]));
          next_accumulate = (column != 0);
        end
        QUADRATIC: begin
          next_a_re = 19'($signed(reference_at(cycle, row)[15:0]));
          next_a_im = -19'($signed(reference_at(cycle, row)[31:16]));
          next_b_re = 18'($signed(vector_at(cycle, row)[15:0]));
          next_b_im = 18'($signed(vector_at(cycle, row)[31:16]));
          next_accumulate = (row != 0);
        end
        GAIN: begin
          next_a_re = 19'($signed(vector_at(cycle, row)[15:0]));
          next_a_im = 19'($signed(vector_at(cycle, row)[31:16]));
          next_b_re = 18'(gain_reciprocal);
        end
        RANK: begin
          next_a_re = 19'($signed(gain[row][15:0]));
          next_a_im = 19'($signed(gain[row][31:16]));
          next_b_re = 18'($signed(vector_at(cycle, column)[15:0]));
          next_b_im = -18'($signed(vector_at(cycle, column)[31:16]));
        end
        TAP: begin
          next_a_re = 19'($signed(gain[row][15:0]));
          next_a_im = 19'($signed(gain[row][31:16]));
          next_b_re = 18'($signed(errors[level(cycle, ERROR_READY)][15:0]));
          next_b_im = -18'($signed(errors[level(cycle, ERROR_READY)][31:16]));
        end
        DIAGONAL: begin
          next_a_re = held_diagonal[row];
          next_a_im = (row == column) ? '0 : held_diagonal[column];
          next_b_re = 18'(inverse);
        end
        default: begin
          next_a_re = held_upper[upper_index(row, column)][18:0];
          next_a_im = held_upper[upper_index(row, column)][37:19];
          next_b_re = 18'(inverse);
        end
      endcase
      if (active[cycle]) begin
        issue[unit] = 1'b1;
        accumulate[unit] = accumulate[unit] | next_accumulate;
        a_re[unit] = a_re[unit] | next_a_re;
        a_im[unit] = a_im[unit] | next_a_im;
        b_re[unit] = b_re[unit] | next_b_re;
        b_im[unit] = b_im[unit] | next_b_im;
      end
    end
  end

  // UNITS
  for (genvar unit = 0; unit < NUM_CMAC; unit++) begin : units
    complex_mac u_mac (
      .clk        (clk),
      .scan_en    (scan_en),
      .reset_n    (reset_n),
      .issue      (issue[unit]),
      .accumulate (accumulate[unit]),
      .a_re       (a_re[unit]),
      .a_im       (a_im[unit]),
      .b_re       (b_re[unit]),
      .b_im       (b_im[unit]),
      .acc_re     (acc_re[unit]),
      .acc_im     (acc_im[unit])
    );

    result_scaler u_scaler_re (
      .clk     (clk),
      .scan_en (scan_en),
      .reset_n (reset_n),
      .issue   (scale[unit]),
      .value   (acc_re[unit]),
      .shift   (shift[unit]),
      .clamp   (clamp[unit]),
      .result  (scaled_re[unit])
    );

    result_scaler u_scaler_im (
      .clk     (clk),
      .scan_en (scan_en),
      .reset_n (reset_n),
      .issue   (scale[unit]),
      .value   (acc_im[unit]),
      .shift   (shift[unit]),
      .clamp   (clamp[unit]),
      .result  (scaled_im[unit])
    );
  end

  // ACCUMULATOR RESULTS
  // U, A and k are taken from the accumulators two cycles after their last
  // slot. The rank-one, tap and lambda terms go through the scalers.
  always_comb begin
    vector_capture = '0;
    vector_value = '0;
    quadratic = '0;
    gain_load = '0;
    gain_next = '0;
    for (int unit = 0; unit < NUM_CMAC; unit++) begin
      scale[unit] = 1'b0;
      clamp[unit] = 1'b0;
      shift[unit] = '0;
    end
    for (int n = 0; n < SLOT_COUNT; n++) begin
      automatic int cycle = int'(entry(n).slot) + 2;
      automatic int unit = int'(entry(n).unit);
      automatic int row = int'(entry(n).row);
      if (active[cycle]) begin
        case (entry(n).operation)
          MATRIX: begin
            if (entry(n).column == 2'd2) begin
              vector_capture[row] = 1'b1;
              vector_value[row] = vector_value[row] | {acc_im[unit], acc_re[unit]};
            end
          end
          QUADRATIC: begin
            if (entry(n).row == 2'd2) begin
              quadratic = quadratic | acc_re[unit];
            end
          end
          GAIN: begin
            gain_load[row] = 1'b1;
            gain_next[row] = gain_next[row] | {acc_im[unit][30:15], acc_re[unit][30:15]};
          end
          RANK: begin
            scale[unit] = 1'b1;
            clamp[unit] = 1'b1;
            shift[unit] = shift[unit] | shifts[level(cycle, SHIFT_READY)][15:8];
          end
          TAP: begin
            scale[unit] = 1'b1;
            clamp[unit] = 1'b1;
            shift[unit] = shift[unit] | shifts[level(cycle, SHIFT_READY)][7:0];
          end
          default: begin
            scale[unit] = 1'b1;
            shift[unit] = shift[unit] | 8'sd16;
          end
        endcase
      end
    end
  end

  // VECTOR u AND su
  vector_scale u_vector_scale (
    .clk     (clk),
    .scan_en (scan_en),
    .capture (vector_capture),
    .first   (active[FIRST_VECTOR]),
    .value   (vector_value),
    .scale   (active[MATRIX_DONE + 1]),
    .shift   (vector_shift),
    .vector  (vector)
  );

  // DENOMINATOR AND RECIPROCAL
  denominator_path u_denominator (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .start          (active[QUADRATIC_DONE]),
    .quadratic      (quadratic),
    .exponent       (exponent_at(QUADRATIC_DONE)),
    .vector_shift   (vector_shift),
    .lambda_value   (lambda_value),
    .mantissa_valid (mantissa_valid),
    .mantissa       (mantissa),
    .tap_shift      (tap_shift),
    .rank_shift     (rank_shift)
  );

  reciprocal_unit u_reciprocal (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset_n    (reset_n),
    .start      (mantissa_valid),
    .mantissa   (mantissa),
    .reciprocal (gain_reciprocal)
  );

  // GAIN VECTOR k
  for (genvar row = 0; row < 3; row++) begin : gains
    logic        gain_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (gain_load[row]),
      .scan_en (scan_en),
      .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      value <= gain_next[row];
    end

    assign gain[row] = value;
  end

  // STEP SUMS
  // The rank-one and tap terms are added to their state fields as the
  // scalers deliver them, and clamped into their entries one cycle later.
  // Scaler fanout, adder and clamp in one cycle were the partition's
  // deepest path. The state field and the sign of the step are selected a
  // cycle ahead into registers of their own, because the slot select in
  // front of the adder was the next deepest path (run R53, -0.755 ns after
  // the global route's repair).
  always_comb begin
    for (int unit = 0; unit < NUM_CMAC; unit++) begin
      step_load[unit] = 1'b0;
      field_load[unit] = 1'b0;
      field_subtract[unit] = 1'b0;
      field_re_next[unit] = '0;
      field_im_next[unit] = '0;
    end
    for (int n = 0; n < SLOT_COUNT; n++) begin
      automatic int cycle = int'(entry(n).slot) + 3;
      automatic int unit = int'(entry(n).unit);
      automatic int row = int'(entry(n).row);
      automatic int column = int'(entry(n).column);
      if (entry(n).operation == RANK || entry(n).operation == TAP) begin
        step_load[unit] = step_load[unit] | active[cycle + 1];
      end
      if (active[cycle]) begin
        case (entry(n).operation)
          RANK: begin
            field_load[unit] = 1'b1;
            field_subtract[unit] = 1'b1;
            if (row == column) begin
              field_re_next[unit] = field_re_next[unit] | (20'(matrix_field(cycle, row)) + DIAGONAL_LOADING);
            end else begin
              field_re_next[unit] = field_re_next[unit]
                                  | 20'($signed(matrix_field(cycle, 3 + 2 * upper_index(row, column))));
              field_im_next[unit] = field_im_next[unit]
                                  | 20'($signed(matrix_field(cycle, 4 + 2 * upper_index(row, column))));
            end
          end
          TAP: begin
            field_load[unit] = 1'b1;
            field_re_next[unit] = field_re_next[unit]
                                | 20'($signed(taps[level(cycle, STATE_READY)][32*row +: 16]));
            field_im_next[unit] = field_im_next[unit]
                                | 20'($signed(taps[level(cycle, STATE_READY)][32*row+16 +: 16]));
          end
          default: begin
          end
        endcase
      end
    end
  end

  for (genvar unit = 0; unit < NUM_CMAC; unit++) begin : steps
    logic field_clk;
    logic step_clk;

    clock_gate u_field_gate (
      .clk     (clk),
      .enable  (field_load[unit]),
      .scan_en (scan_en),
      .gclk    (field_clk)
    );

    always_ff @(posedge field_clk) begin
      step_field_re[unit] <= field_re_next[unit];
      step_field_im[unit] <= field_im_next[unit];
      step_subtract[unit] <= field_subtract[unit];
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (step_load[unit]),
      .scan_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_re[unit] <= step_subtract[unit] ? step_field_re[unit] - 20'(scaled_re[unit])
                                           : step_field_re[unit] + 20'(scaled_re[unit]);
      step_im[unit] <= step_subtract[unit] ? step_field_im[unit] - 20'(scaled_im[unit])
                                           : step_field_im[unit] + 20'(scaled_im[unit]);
    end
  end

  // ENTRY LOADS
  // A[i][j] = M[i][j] - dM[i][j] and the new taps come from the step sums,
  // the lambda-scaled entries straight from the scalers.
  always_comb begin
    diagonal_load = '0;
    diagonal_next = '0;
    upper_load = '0;
    upper_next = '0;
    tap_load = '0;
    tap_next = '0;
    scaled_diagonal_load = '0;
    scaled_diagonal_next = '0;
    capped_next = '0;
    scaled_upper_load = '0;
    scaled_upper_next = '0;
    for (int n = 0; n < SLOT_COUNT; n++) begin
      automatic int cycle = int'(entry(n).slot) + 4;
      automatic int step_cycle = int'(entry(n).slot) + 5;
      automatic int unit = int'(entry(n).unit);
      automatic int row = int'(entry(n).row);
      automatic int column = int'(entry(n).column);
      case (entry(n).operation)
        RANK: begin
          if (active[step_cycle]) begin
            if (row == column) begin
              diagonal_load[row] = 1'b1;
              diagonal_next[row] = diagonal_next[row] | clamped_diagonal(step_re[unit]);
            end else begin
              upper_load[upper_index(row, column)] = 1'b1;
              upper_next[upper_index(row, column)] = upper_next[upper_index(row, column)]
                                                   | {19'(step_im[unit]), 19'(step_re[unit])};
            end
          end
        end
        TAP: begin
          if (active[step_cycle]) begin
            tap_load[row] = 1'b1;
            tap_next[row] = tap_next[row] | {saturated_tap(step_im[unit]), saturated_tap(step_re[unit])};
          end
        end
        DIAGONAL: begin
          if (active[cycle]) begin
            scaled_diagonal_load[row] = 1'b1;
            scaled_diagonal_next[row] = scaled_diagonal_next[row]
                                      | capped_value(scaled_re[unit], exponent_at(cycle));
            capped_next[row] = capped_next[row] | over_cap(scaled_re[unit], exponent_at(cycle));
            if (row != column) begin
              scaled_diagonal_load[column] = 1'b1;
              scaled_diagonal_next[column] = scaled_diagonal_next[column]
                                           | capped_value(scaled_im[unit], exponent_at(cycle));
              capped_next[column] = capped_next[column] | over_cap(scaled_im[unit], exponent_at(cycle));
            end
          end
        end
        UPPER: begin
          if (active[cycle]) begin
            scaled_upper_load[upper_index(row, column)] = 1'b1;
            scaled_upper_next[upper_index(row, column)] = scaled_upper_next[upper_index(row, column)]
                                                        | {scaled_im[unit], scaled_re[unit]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar row = 0; row < 3; row++) begin : entries
    logic        diagonal_clk;
    logic        upper_clk;
    logic        tap_clk;
    logic        scaled_diagonal_clk;
    logic        scaled_upper_clk;
    logic [18:0] diagonal_value;
    logic [37:0] upper_value;
    logic [31:0] tap_value;
    logic [18:0] scaled_diagonal_value;
    logic        capped_flag;
    logic [37:0] scaled_upper_value;

    clock_gate u_diagonal_gate (
      .clk     (clk),
      .enable  (diagonal_load[row]),
      .scan_en (scan_en),
      .gclk    (diagonal_clk)
    );

    always_ff @(posedge diagonal_clk) begin
      diagonal_value <= diagonal_next[row];
    end

    clock_gate u_upper_gate (
      .clk     (clk),
      .enable  (upper_load[row]),
      .scan_en (scan_en),
      .gclk    (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_value <= upper_next[row];
    end

    clock_gate u_tap_gate (
      .clk     (clk),
      .enable  (tap_load[row]),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_value <= tap_next[row];
    end

    clock_gate u_scaled_diagonal_gate (
      .clk     (clk),
      .enable  (scaled_diagonal_load[row]),
      .scan_en (scan_en),
      .gclk    (scaled_diagonal_clk)
    );

    always_ff @(posedge scaled_diagonal_clk) begin
      scaled_diagonal_value <= scaled_diagonal_next[row];
      capped_flag <= capped_next[row];
    end

    clock_gate u_scaled_upper_gate (
      .clk     (clk),
      .enable  (scaled_upper_load[row]),
      .scan_en (scan_en),
      .gclk    (scaled_upper_clk)
    );

    always_ff @(posedge scaled_upper_clk) begin
      scaled_upper_value <= scaled_upper_next[row];
    end

    assign held_diagonal[row] = diagonal_value;
    assign held_upper[row] = upper_value;
    assign new_taps[row] = tap_value;
    assign scaled_diagonal[row] = scaled_diagonal_value;
    assign capped[row] = capped_flag;
    assign scaled_upper[row] = scaled_upper_value;
  end

  // NORMALISATION
  matrix_normaliser u_normaliser (
    .clk           (clk),
    .scan_en       (scan_en),
    .decide        (active[DIAGONAL_DONE]),
    .apply         (active[NORMALISE_CYCLE]),
    .diagonal      (scaled_diagonal),
    .capped        (capped),
    .upper_scaled  (scaled_upper),
    .upper_held    (held_upper),
    .exponent      (exponent_at(DIAGONAL_DONE)),
    .floor_value   (floor_value),
    .matrix_fields (matrix_fields),
    .exponent_next (exponent_next)
  );

  // WRITE-BACK
  assign write = active[WRITEBACK_CYCLE];
  assign write_tone = tones[level(WRITEBACK_CYCLE, TONE_READY)];
  assign write_word = {10'd0, exponent_next, new_taps, matrix_fields};

  // SCHEDULE CHECKS
  always_ff @(posedge clk) begin
    assert (NORMALISE_CYCLE >= larger(DIAGONAL_DONE + 1, UPPER_DONE)
            && WRITEBACK_CYCLE >= last_cycle(TAP, 6)
            && WRITEBACK_CYCLE % TONE_INTERVAL != STATE_READ_CYCLE % TONE_INTERVAL)
      else $error("update_engine: WRITEBACK_CYCLE %0d does not fit the schedule", WRITEBACK_CYCLE);
  end

  // ENTRY HAZARDS AND SLOT COLLISIONS
  // The schedule is fixed, so these counts at elaboration cover every input.
  if (ENTRY_HAZARDS != 0) begin : entry_hazard
    $error("update_engine: %0d entry reads fall outside their tone's write and the next", ENTRY_HAZARDS);
  end

  if (SLOT_COLLISIONS != 0) begin : slot_collision
    $error("update_engine: %0d pairs of slots share a unit and a phase of the tone interval", SLOT_COLLISIONS);
  end

  always_ff @(posedge clk) begin
    assert (ENTRY_HAZARDS == 0)
      else $error("update_engine: %0d entry reads fall outside their tone's write and the next", ENTRY_HAZARDS);
  end

endmodule
