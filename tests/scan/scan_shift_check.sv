// Shifts a random pattern through every scan chain of a level and checks its return.
`timescale 1ns / 1ps
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter LEVEL = "port_canceller"
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD = 20.0;  // 25 MHz shift clock

  int   length [CHAINS];
  int   inverted [CHAINS];
  int   found [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   first_miss [CHAINS];
  logic pattern [];
  logic expected;
  logic value;
  int   cycles;
  int   longest;
  int   seed;
  int   table_file;
  int   chain;
  int   chain_length;
  int   chain_inverted;
  int   failures;
  string table_path;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    // CHAIN TABLE
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN SHIFT FAIL: %0s, no +chains=FILE given", LEVEL);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      found[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_miss[c] = -1;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("SCAN SHIFT FAIL: %0s, cannot read %0s", LEVEL, table_path);
      $finish;
    end
    while ($fscanf(table_file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverted[chain] = chain_inverted;
        found[chain] = 1;
      end
    end
    $fclose(table_file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (found[c] && length[c] > longest) begin
        longest = length[c];
      end
    end

    // SHIFT
    // Every chain is filled and then emptied once more, so each of its flops
    // passes a random bit to scan_out. The output is sampled and the next bit
    // driven while the clock is low.
    cycles = 2 * longest + 16;
    pattern = new[CHAINS * cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (found[c] && length[c] > 0 && cycle >= length[c]) begin
          expected = pattern[c * cycles + cycle - length[c]] ^ (inverted[c] != 0);
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end else if (scan_out[c] !== expected) begin
            mismatches[c]++;
          end
          if (scan_out[c] !== expected && first_miss[c] < 0) begin
            first_miss[c] = cycle;
          end
        end
        value = $random(seed) >>> 16;
        pattern[c * cycles + cycle] = value;
        scan_in[c] = value;
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    // RESULTS
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c] || length[c] == 0) begin
        failures++;
        $display("SCAN %0s chain %0d length 0 FAIL: no traced length", LEVEL, c);
      end else if (mismatches[c] != 0 || unknowns[c] != 0) begin
        failures++;
        $display("SCAN %0s chain %0d length %0d FAIL: %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                 LEVEL, c, length[c], mismatches[c], compared[c], unknowns[c], first_miss[c]);
      end else begin
        $display("SCAN %0s chain %0d length %0d PASS: %0d bits returned", LEVEL, c, length[c], compared[c]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0s, %0d chains, %0d shift cycles", LEVEL, CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0s, %0d of %0d chains", LEVEL, failures, CHAINS);
    end
    $finish;
  end

endmodule
