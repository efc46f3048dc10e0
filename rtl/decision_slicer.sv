// Slices one complex sample to its constellation and returns the decision error.
module decision_slicer (
  input  logic [3:0]         bitload,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [15:0] error_i,
  output logic signed [15:0] error_q
);

  logic [3:0] bits_i;
  logic [3:0] bits_q;

  // BITS PER AXIS
  assign bits_i = 4'((5'(bitload) + 5'd1) >> 1);
  assign bits_q = bitload >> 1;

  // DECISION ERROR
  // Inside its cell the error is the sample's low bits with the cell centre
  // removed, so no subtractor is needed: invert the bit below the decision
  // bits and sign-extend from it.
  function automatic logic signed [15:0] axis_error(input logic signed [15:0] sample,
                                                    input logic [3:0] bits);
    logic signed [15:0] result;
    result = sample;
    if (bits != 4'd0) begin
      for (int position = 0; position < 16; position++) begin
        if (position == 15 - int'(bits)) begin
          result[position] = ~sample[position];
        end
        if (position > 15 - int'(bits)) begin
          result[position] = ~sample[15 - int'(bits)];
        end
      end
    end
    return result;
  endfunction

  assign error_i = axis_error(sample_i, bits_i);
  assign error_q = axis_error(sample_q, bits_q);

endmodule
