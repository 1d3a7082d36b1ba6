// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;
  logic [PORTS-1:0] pattern [0:PATTERN_LENGTH-1];
  int               mismatches [0:CHAINS-1];
  int               early [0:CHAINS-1];
  int               checked;
  int               failed_chains;

  `include "scan_dut.svh"

  // Shift at 5.0 ns
  always #2.5 clk = ~clk;

  task automatic check_chain(input int chain, input int shift);
    int   port;
    int   length;
    logic seen;
    logic expected;
    port = chain_port[chain];
    length = chain_length[chain];
    seen = scan_out[port];

    // Expect the unknown start state until the first pattern bit arrives
    if (shift < length) begin
      if (seen !== 1'bx) begin
        early[chain]++;
        if (early[chain] <= 3) begin
          $display("Early bit on chain %0d: shift %0d shows %b, the chain holds %0d flops", port, shift, seen, length);
        end
      end
    end else if (shift - length < PATTERN_LENGTH) begin
      expected = pattern[shift - length][port] ^ chain_invert[chain];
      checked++;
      if (seen !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3) begin
          $display("Mismatch on chain %0d: shift %0d shows %b, expected %b", port, shift, seen, expected);
        end
      end
    end
  endtask

  initial begin
    load_chains();
    $readmemb(PATTERN_FILE, pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      early[chain] = 0;
    end
    checked = 0;
    scan_in = pattern[0];

    // Sample each chain before the next bit goes in
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain, shift);
      end
      scan_in = shift < PATTERN_LENGTH ? pattern[shift] : '0;
      if (shift % 200 == 0) begin
        $display("Shift %0d of %0d", shift, SHIFTS);
        $fflush;
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || early[chain]) begin
        failed_chains++;
        $display("Chain %0d failed: %0d mismatches, %0d early bits", chain_port[chain], mismatches[chain],
                 early[chain]);
      end
    end
    if (failed_chains) begin
      $display("Simulation failed: %0d of %0d chains, %0d bits checked", failed_chains, CHAINS, checked);
    end else begin
      $display("Simulation passed: %0d chains, %0d bits checked, %0d shifts", CHAINS, checked, SHIFTS);
    end
    $finish;
  end

endmodule
