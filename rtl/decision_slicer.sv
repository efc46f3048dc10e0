// Decides one complex sample on its bit loading's constellation and returns the decision error.
module decision_slicer (
  input  logic [3:0]         bitload,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [15:0] error_i,
  output logic signed [15:0] error_q
);

  logic [3:0]         bits;
  logic               outline;          // odd b of 5 or more
  logic               corners;          // odd b of 5 or more
  logic               two_points;       // b = 1
  logic               eight_points;     // b = 3
  logic               beyond_i;         // outside three quarters of full scale
  logic               beyond_q;
  logic               outer_i;          // outside half scale
  logic               outer_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic               corner;
  logic               move_i;
  logic               move_q;
  logic [15:0]        unit;
  logic signed [15:0] edge_offset;     // 2^14 - unit
  logic signed [15:0] edge_error_i;    // corner move
  logic signed [15:0] edge_error_q;
  logic signed [15:0] rim_error_i;     // outline
  logic signed [15:0] rim_error_q;
  logic signed [16:0] sum;             // I + Q
  logic signed [16:0] difference;      // I - Q
  logic               sum_high;        // I + Q >= 2^14
  logic               sum_low;         // I + Q < -2^14
  logic               difference_high; // I - Q >= 2^14
  logic               difference_low;  // I - Q < -2^14
  logic               high_i;          // I >= 2^14
  logic               low_i;           // I < -2^14
  logic               high_q;
  logic               low_q;
  logic               point_north;     // b = 3: (1, 3) units
  logic               point_west;      // b = 3: (-3, 1) units
  logic               point_south;     // b = 3: (-1, -3) units
  logic               point_east;      // b = 3: (3, -1) units
  logic               upper;           // b = 1: I + Q >= 0
  logic signed [15:0] two_error_i;
  logic signed [15:0] two_error_q;
  logic [2:0]         eighths_i;       // b = 3: decision in units of 2^13, negated
  logic [2:0]         eighths_q;
  logic signed [15:0] eight_error_i;
  logic signed [15:0] eight_error_q;

  // BITS PER AXIS
  assign bits    = 4'((5'(bitload) + 5'd1) >> 1);
  assign outline = bitload[0] && bitload >= 4'd5;
  assign corners = outline;
  assign two_points   = bitload == 4'd1;
  assign eight_points = bitload == 4'd3;

  // OUTLINE AND CORNERS
  // Both limits stand at a fixed fraction of full scale for every bit
  // loading, so the top three sample bits tell whether an axis is beyond them.
  assign outer_i  = sample_i[15] ^ sample_i[14];
  assign outer_q  = sample_q[15] ^ sample_q[14];
  assign beyond_i = outer_i && sample_i[14] == sample_i[13];
  assign beyond_q = outer_q && sample_q[14] == sample_q[13];

  assign magnitude_i = sample_i[15] ? 16'(-sample_i) : 16'(sample_i);
  assign magnitude_q = sample_q[15] ? 16'(-sample_q) : 16'(sample_q);

  assign corner = corners && outer_i && outer_q;
  assign move_q = corner && magnitude_q <= magnitude_i;
  assign move_i = corner && !move_q;

  // DECISION ERROR
  // A limited axis has its decision at a fixed offset, so its error is a
  // sum that runs beside the magnitude compare, and the move selects it last
  // to keep the compare off the carry chain. The outline's decision lies
  // 8192 further out than the corner's, so its error needs only the top
  // three bits of the corner's error changed.
  assign unit        = 16'(17'h08000 >> bits);
  assign edge_offset = 16'sd16384 - $signed(unit);

  // Inside the limits the error is the sample's low bits with the cell
  // centre removed: invert the unit bit and sign-extend from it.
  function automatic logic signed [15:0] cell_error(input logic signed [15:0] sample,
                                                    input logic [3:0] width);
    logic signed [15:0] result;
    result = sample;
    if (width != 4'd0) begin
      for (int position = 0; position < 16; position++) begin
        if (position == 15 - int'(width)) begin
          result[position] = ~sample[position];
        end
        if (position > 15 - int'(width)) begin
          result[position] = ~sample[15 - int'(width)];
        end
      end
    end
    return result;
  endfunction

  assign edge_error_i = sample_i - (sample_i[15] ? -edge_offset : edge_offset);
  assign edge_error_q = sample_q - (sample_q[15] ? -edge_offset : edge_offset);
  assign rim_error_i  = {edge_error_i[15:13] + (sample_i[15] ? 3'd1 : 3'd7), edge_error_i[12:0]};
  assign rim_error_q  = {edge_error_q[15:13] + (sample_q[15] ? 3'd1 : 3'd7), edge_error_q[12:0]};

  // b = 1 AND b = 3
  // The G.993.2 sets of two and eight points. Their regions are bounded by
  // the axes, by +-2^14 on each axis and by +-2^14 along I + Q and I - Q.
  assign sum        = {sample_i[15], sample_i} + {sample_q[15], sample_q};
  assign difference = {sample_i[15], sample_i} - {sample_q[15], sample_q};
  assign sum_high        = !sum[16] && (sum[15] || sum[14]);
  assign sum_low         = sum[16] && !(sum[15] && sum[14]);
  assign difference_high = !difference[16] && (difference[15] || difference[14]);
  assign difference_low  = difference[16] && !(difference[15] && difference[14]);
  assign high_i = !sample_i[15] && sample_i[14];
  assign low_i  = sample_i[15] && !sample_i[14];
  assign high_q = !sample_q[15] && sample_q[14];
  assign low_q  = sample_q[15] && !sample_q[14];

  assign point_north = high_q && sum_high;
  assign point_west  = low_i && difference_low;
  assign point_south = low_q && sum_low;
  assign point_east  = high_i && difference_high;

  // b = 1: the decision is +-2^14 on both axes; y - d leaves 16 bits only
  // where the sample lies beyond half scale on the other side, and saturates.
  assign upper = !sum[16];
  always_comb begin
    if (upper && low_i) begin
      two_error_i = -16'sd32768;
    end else if (!upper && high_i) begin
      two_error_i = 16'sd32767;
    end else begin
      two_error_i = {sample_i[15:14] + (upper ? 2'd3 : 2'd1), sample_i[13:0]};
    end
    if (upper && low_q) begin
      two_error_q = -16'sd32768;
    end else if (!upper && high_q) begin
      two_error_q = 16'sd32767;
    end else begin
      two_error_q = {sample_q[15:14] + (upper ? 2'd3 : 2'd1), sample_q[13:0]};
    end
  end

  // b = 3: the error is the sample with an odd multiple of 2^13 removed,
  // which changes only its top three bits, and always fits.
  always_comb begin
    if (point_east) begin
      eighths_i = 3'd5;                          // -3
    end else if (point_west) begin
      eighths_i = 3'd3;                          // +3
    end else if (point_north) begin
      eighths_i = 3'd7;                          // -1
    end else if (point_south) begin
      eighths_i = 3'd1;                          // +1
    end else begin
      eighths_i = sample_i[15] ? 3'd1 : 3'd7;
    end
    if (point_north) begin
      eighths_q = 3'd5;
    end else if (point_south) begin
      eighths_q = 3'd3;
    end else if (point_west) begin
      eighths_q = 3'd7;
    end else if (point_east) begin
      eighths_q = 3'd1;
    end else begin
      eighths_q = sample_q[15] ? 3'd1 : 3'd7;
    end
  end
  assign eight_error_i = {sample_i[15:13] + eighths_i, sample_i[12:0]};
  assign eight_error_q = {sample_q[15:13] + eighths_q, sample_q[12:0]};

  always_comb begin
    if (two_points) begin
      error_i = two_error_i;
    end else if (eight_points) begin
      error_i = eight_error_i;
    end else if (move_i) begin
      error_i = edge_error_i;
    end else if (outline && beyond_i) begin
      error_i = rim_error_i;
    end else begin
      error_i = cell_error(sample_i, bits);
    end

    if (two_points) begin
      error_q = two_error_q;
    end else if (eight_points) begin
      error_q = eight_error_q;
    end else if (move_q) begin
      error_q = edge_error_q;
    end else if (outline && beyond_q) begin
      error_q = rim_error_q;
    end else begin
      error_q = cell_error(sample_q, bits);
    end
  end

endmodule
