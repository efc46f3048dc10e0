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
  logic               corners;          // odd b of 3 or more
  logic               beyond_i;         // outside three quarters of full scale
  logic               beyond_q;
  logic               outer_i;          // outside half scale
  logic               outer_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic               corner;
  logic               move_i;
  logic               move_q;
  logic signed [15:0] limited_i;
  logic signed [15:0] limited_q;
  logic signed [15:0] decision_i;
  logic signed [15:0] decision_q;

  // BITS PER AXIS
  assign bits    = 4'((5'(bitload) + 5'd1) >> 1);
  assign outline = bitload[0] && bitload >= 4'd5;
  assign corners = bitload[0] && bitload >= 4'd3;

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

  // A limited axis is decided as the last sample inside its limit, whose
  // cell centre is the limit's point for every bit loading.
  function automatic logic signed [15:0] limit(input logic signed [15:0] sample,
                                               input logic move,
                                               input logic beyond);
    if (move) begin
      return sample[15] ? -16'sd16384 : 16'sd16383;
    end else if (beyond) begin
      return sample[15] ? -16'sd24576 : 16'sd24575;
    end
    return sample;
  endfunction

  assign limited_i = limit(sample_i, move_i, outline && beyond_i);
  assign limited_q = limit(sample_q, move_q, outline && beyond_q);

  // DECISION
  // Keep the bits above the unit, set the unit bit and clear the rest.
  function automatic logic signed [15:0] centre(input logic signed [15:0] sample,
                                                input logic [3:0] width);
    logic signed [15:0] result;
    result = '0;
    if (width != 4'd0) begin
      for (int position = 0; position < 16; position++) begin
        if (position == 15 - int'(width)) begin
          result[position] = 1'b1;
        end
        if (position > 15 - int'(width)) begin
          result[position] = sample[position];
        end
      end
    end
    return result;
  endfunction

  assign decision_i = centre(limited_i, bits);
  assign decision_q = centre(limited_q, bits);

  // DECISION ERROR
  assign error_i = sample_i - decision_i;
  assign error_q = sample_q - decision_q;

endmodule
