// Scan shift test: a flush pattern through every chain of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CYCLES, chain_length() and chain_inverted() come from the chain list
  `include "chains.svh"

  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                errors [CHAINS];
  int                checked [CHAINS];
  int                failed_chains;
  logic [31:0]       state;
  logic              expected;

  `include "dut.svh"

  always #2.5 tester_clock = ~tester_clock;

  // A different pseudo-random stream for each chain
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (k + 1));
      for (int n = 0; n < CYCLES; n++) begin
        pattern[n][k] = state[0];
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      end
      errors[k] = 0;
      checked[k] = 0;
    end
  end

  // Drive and compare at the falling edge, between two shift edges
  initial begin
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge tester_clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= chain_length(k)) begin
          expected = pattern[n - chain_length(k)][k] ^ chain_inverted(k);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", k, n, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end
      scan_in = pattern[n];
    end

    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: length %4d, inverted %0d, %4d bits compared, %4d wrong", k, chain_length(k),
               chain_inverted(k), checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
