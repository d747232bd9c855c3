// ============================================================================
// scan_shift_check.sv : chain flush driver and checker
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_check
  import scan_chains_pkg::*;
#(
  parameter int MARGIN = 16
) (
  input  logic                   clk,
  output logic [CHAIN_COUNT-1:0] scan_in,
  input  logic [CHAIN_COUNT-1:0] scan_out
);

  // The longest chain is flushed with a pattern longer than itself, so every
  // chain sees more pattern bits emerge than it holds flops.
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = 2 * longest_chain() + MARGIN;

  logic [CHAIN_COUNT-1:0] pattern [CYCLES];
  int checked    [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns   [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int failures;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each cycle drives its bit while the clock is low and reads scan_out after
  // it. Lockup latches are open then, so the bit driven in cycle n is expected
  // in cycle n + CHAIN_LENGTH, and a feedthrough chain shows it at once.
  initial begin
    scan_in = '0;
    foreach (first_known[chain])
      first_known[chain] = -1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      #1;
      pattern[cycle] = CHAIN_COUNT'($urandom);
      scan_in = pattern[cycle];
      #2;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        observe(chain, cycle);
    end

    report();
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void observe(int chain, int cycle);
    logic seen;
    logic expected;
    int   length = CHAIN_LENGTH[chain];

    seen = scan_out[chain];
    if (!$isunknown(seen) && first_known[chain] < 0)
      first_known[chain] = cycle;
    if (cycle < length)
      return;

    expected = pattern[cycle - length][chain] ^ CHAIN_INVERTED[chain];
    checked[chain]++;
    if ($isunknown(seen)) begin
      unknowns[chain]++;
      if (unknowns[chain] <= 3)
        $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, seen);
    end else if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                 chain, cycle, seen, expected, cycle - length);
    end
  endfunction

  function automatic void report();
    $display("");
    $display("chain  length  inverted  checked  mismatches  unknown  first_known  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit pass = checked[chain] > CHAIN_LENGTH[chain] && mismatches[chain] == 0 && unknowns[chain] == 0;
      $display("%5d  %6d  %8d  %7d  %10d  %7d  %11d  %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain], checked[chain], mismatches[chain], unknowns[chain],
               first_known[chain], pass ? "pass" : "FAIL");
      if (!pass)
        failures++;
    end
    $display("");
  endfunction

endmodule
