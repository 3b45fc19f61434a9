// Scan shift through every chain of a stitched netlist, from random flop state.
`timescale 1ns/1ps

package scan_seed_pkg;

  function automatic int plusarg_seed();
    int value;
    if (!$value$plusargs("seed=%d", value)) begin
      value = 1;
    end
    return value;
  endfunction

  int seed = plusarg_seed();

endpackage

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA = 128;  // bits checked on the longest chain
  localparam int CYCLES = LONGEST + EXTRA;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int start_bits = 0;  // bits of the starting state seen at scan_out
  int start_ones = 0;

  // DESIGN
  // Functional inputs are left open. With scan_en high they reach D pins only.
`ifdef SCAN_TOP
  hsu_top dut (
    .clk         (clk),
    .pclk        (clk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .pwr_sw_good (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  hsu_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // SHIFT
  // Each cycle drives a random bit into every chain, then compares each
  // scan_out just ahead of the rising edge with the bit driven a chain length
  // earlier. The data stream reads its own seed from the plusarg, apart from
  // the flops' starting state. Verilator drops the package seed's initial
  // value when $random updates it in place.
  initial begin
    int data_seed;
    data_seed = scan_seed_pkg::plusarg_seed();
    $display("NOTE data seed %0d", data_seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = 1'($random(data_seed));
      end
      scan_in = sent[cycle];
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < chain_length(chain)) begin
          start_bits++;
          start_ones += int'(scan_out[chain] === 1'b1);
        end
        if (cycle >= chain_length(chain)) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - chain_length(chain)][chain] ^ chain_inverted(chain))) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failing;
    int shortest;
    failing = 0;
    shortest = LONGEST;
    // A chain with fewer compared bits than EXTRA was never filled, so it fails too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < EXTRA) begin
        $display("CHAIN %0d length %0d inverted %0d checked %0d mismatches %0d FAIL, first at cycle %0d",
                 chain, chain_length(chain), chain_inverted(chain), checked[chain], mismatches[chain],
                 first_mismatch[chain]);
        failing++;
      end else begin
        $display("CHAIN %0d length %0d inverted %0d checked %0d mismatches 0 PASS",
                 chain, chain_length(chain), chain_inverted(chain), checked[chain]);
      end
      shortest = chain_length(chain) < shortest ? chain_length(chain) : shortest;
    end
    $display("FIGURE scan_shift chains %0d shortest %0d longest %0d failing %0d", CHAINS, shortest, LONGEST, failing);
    $display("FIGURE scan_shift starting state %0d ones in %0d bits", start_ones, start_bits);
    if (failing != 0) begin
      $display("CHECK FAIL scan_shift: %0d of %0d chains do not shift", failing, CHAINS);
    end else begin
      $display("CHECK PASS scan_shift");
    end
  endtask

endmodule
