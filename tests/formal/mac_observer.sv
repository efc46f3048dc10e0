// Two complex MAC units on the same inputs, compared whenever the update engine reads them.
module mac_observer (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_n,
  input  logic               issue,
  input  logic               accumulate,
  input  logic signed [18:0] a_re,
  input  logic signed [18:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im
);

  logic signed [34:0] reference_re;
  logic signed [34:0] reference_im;
  logic signed [34:0] mutant_re;
  logic signed [34:0] mutant_im;

  complex_mac u_reference (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset_n    (reset_n),
    .issue      (issue),
    .accumulate (accumulate),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .acc_re     (reference_re),
    .acc_im     (reference_im)
  );

  complex_mac_mutant u_mutant (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset_n    (reset_n),
    .issue      (issue),
    .accumulate (accumulate),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .acc_re     (mutant_re),
    .acc_im     (mutant_im)
  );

  // ISSUE HISTORY
  // read is high in the cycles in which the update engine may take an
  // accumulator: three cycles after an issue, with reset_n high at the
  // issue's edge and at the next one.
  logic started = 1'b0;         // past the first edge
  logic issued = 1'b0;          // issue in the previous cycle, reset_n high at its edge
  logic multiplied = 1'b0;
  logic read = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    issued <= issue & reset_n;
    multiplied <= issued & reset_n;
    read <= multiplied;
  end

  // ENVIRONMENT
  // The inputs come from flops on clk, so they change only at its rising
  // edge. The first edge is a reset edge.
  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!clk || $past(clk)) begin
      assume ($stable({scan_en, reset_n, issue, accumulate, a_re, a_im, b_re, b_im}));
    end
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // An accumulating slot directly follows a slot of the same sum.
  always_comb begin
    if (started && accumulate) begin
      assume (issue && issued);
    end
  end

  // PROPERTY
  always_comb begin
    if (read) begin
      assert (mutant_re == reference_re && mutant_im == reference_im);
    end
  end

endmodule
