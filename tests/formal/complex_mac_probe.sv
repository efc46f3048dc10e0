// Stand-in for the complex MAC unit that checks when the update engine issues to it and reads it.
module complex_mac #(
  parameter int A_WIDTH = 19,
  parameter int B_WIDTH = 18,
  parameter int LOW_WIDTH = 9,
  parameter int ACC_WIDTH = 35
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset_n,
  input  logic                        issue,
  input  logic                        accumulate,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [ACC_WIDTH-1:0] acc_re,
  output logic signed [ACC_WIDTH-1:0] acc_im
);

  logic                        started = 1'b0;
  logic                        issued = 1'b0;
  logic                        multiplied = 1'b0;
  logic                        read = 1'b0;
  logic signed [ACC_WIDTH-1:0] junk_re;    // left undriven, so free in every cycle
  logic signed [ACC_WIDTH-1:0] junk_im;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    issued <= issue & reset_n;
    multiplied <= issued & reset_n;
    read <= multiplied;
  end

  // ORDER OF SLOTS
  always_comb begin
    if (started && accumulate) begin
      assert (issue && issued);
    end
  end

  // RESULTS
  // Zero in a read cycle and free in any other, so a value taken outside
  // the read cycles shows up in the checks around the engine.
  assign acc_re = read ? '0 : junk_re;
  assign acc_im = read ? '0 : junk_im;

endmodule
