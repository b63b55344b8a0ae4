// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "expected.svh"

  // compare at least this many bits after a chain's delay
  localparam int MIN_COMPARED = 256;

  logic clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit [CHAINS-1:0] sent [CYCLES];
  bit [CHAINS-1:0] seen [CYCLES];
  bit [31:0] lfsr [CHAINS];
  int measured;
  int ones;
  int failures;
  bit match;

  always #20 clk_scan = ~clk_scan;

  `include "dut.svh"

  initial begin
    $display("scan shift: %0d chains, %0d cycles of clk_scan at 40 ns, test_mode = scan_en = 1", CHAINS, CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0001 + 32'h1357_9BDF * chain;
    end

    // Shift a different pseudo-random pattern into each chain, sampling scan_out before each new bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_scan);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[cycle][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle];
      if (cycle % 2000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // Find the delay at which each scan_out repeats its scan_in, which is the chain's length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 1; delay + MIN_COMPARED <= CYCLES && measured < 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = seen[cycle][chain] == (sent[cycle - delay][chain] ^ INVERTED[chain]);
        end
        if (match) begin
          measured = delay;
        end
      end
      if (measured < 0) begin
        ones = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          ones += int'(seen[cycle][chain]);
        end
        $display("scan shift: chain %0d FAIL, scan_out does not repeat scan_in (it was 1 in %0d of %0d cycles)",
                 chain, ones, CYCLES);
        failures++;
      end else if (measured != EXPECTED_FLOPS[chain]) begin
        $display("scan shift: chain %0d FAIL, shifts through %0d flops, %0d expected", chain, measured, EXPECTED_FLOPS[chain]);
        failures++;
      end else begin
        $display("scan shift: chain %0d ok, shifts through %0d flops as expected, %0d bits compared",
                 chain, measured, CYCLES - measured);
      end
    end

    if (failures > 0) begin
      $display("scan shift: simulation FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: simulation PASS, all %0d chains", CHAINS);
    $finish;
  end

endmodule
