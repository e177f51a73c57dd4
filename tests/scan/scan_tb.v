// Shift test of every scan chain of a gate netlist.
`timescale 1ns / 1ps

module scan_tb;

  `include "chains.vh"

  // Each chain takes at least a full chain length of compared bits after its own fill.
  localparam CYCLES = 2 * LONGEST + 1;

  reg                core_clk = 1'b0;
  reg                test_mode = 1'b1;
  reg                scan_en = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  `include "dut.vh"

  always #5 core_clk = ~core_clk;

  reg     [CHAINS-1:0] stimulus [0:CYCLES-1];
  integer              compared [0:CHAINS-1];
  integer              mismatches [0:CHAINS-1];
  integer              first_mismatch [0:CHAINS-1];
  integer              seed;
  integer              cycle;
  integer              chain;
  integer              failed;
  reg                  expected;

  initial begin
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
      stimulus[cycle] = $random(seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // SHIFT
    // scan_in changes on the falling edge, and scan_out is sampled 1 ns after the rising edge that
    // moved the chain. After that edge the last flop of a chain of N holds the bit shifted in N - 1
    // cycles before.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      scan_in = stimulus[cycle];
      @(posedge core_clk);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = stimulus[cycle - length[chain] + 1][chain] ^ invert[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end
    end

    // VERDICT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches, first at cycle %0d",
               chain, length[chain], invert[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain])
        failed = failed + 1;
    end
    if (failed)
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
