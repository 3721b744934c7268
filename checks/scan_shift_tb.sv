`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int CycleLimit = `SCAN_CYCLE_LIMIT;
  localparam int Window = 256;

  // scan_in stays unknown until the pattern starts, so that the first known
  // bit at a chain's output marks its length
  logic clk = 0;
  logic scan_en = 1;
  logic [Chains-1:0] scan_in = 'x;
  logic [Chains-1:0] scan_out;

  `include "scan_dut.svh"

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  bit [Chains-1:0] pattern [CycleLimit];
  logic [Chains-1:0] observed [CycleLimit];
  int first_known [Chains];
  int cycles;

  initial begin
    bit done;

    foreach (first_known[chain]) first_known[chain] = -1;
    for (int t = 0; t < CycleLimit; t++) begin
      for (int chain = 0; chain < Chains; chain++) pattern[t][chain] = $urandom_range(1);
    end

    // scan_in changes and scan_out is sampled at the falling edge, so that
    // bit t enters the chains at rising edge t + 1
    cycles = 0;
    done = 0;
    while (!done && cycles < CycleLimit) begin
      @(negedge clk);
      observed[cycles] = scan_out;
      scan_in = pattern[cycles];
      done = 1;
      for (int chain = 0; chain < Chains; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycles;
        if (first_known[chain] < 0 || cycles < first_known[chain] + Window) done = 0;
      end
      cycles++;
    end

    // a chain of n flops shows bit t at its output in cycle t + n
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      bit inverting;
      int errors;

      length = first_known[chain];
      if (length < 1 || length + Window > cycles) begin
        $display("chain %0d no shift", chain);
        continue;
      end
      inverting = observed[length][chain] !== pattern[0][chain];
      errors = 0;
      for (int t = length; t < cycles; t++) begin
        if (observed[t][chain] !== (pattern[t - length][chain] ^ inverting)) errors++;
      end
      if (errors != 0) begin
        $display("chain %0d no shift (%0d of %0d bits wrong after %0d cycles)",
                 chain, errors, cycles - length, length);
      end else begin
        $display("chain %0d length %0d %s", chain, length, inverting ? "inverting" : "non-inverting");
      end
    end
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
