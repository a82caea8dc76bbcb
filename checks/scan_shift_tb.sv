// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int COMPARED = 256;
  localparam real PERIOD_NS = 10.0;

  int longest;
  int cycles;
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;

`ifdef SCAN_TOP
  seq_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .ing0_valid(1'b0),
    .ing1_valid(1'b0),
    .ing2_valid(1'b0),
    .ing0_data('0),
    .ing1_data('0),
    .ing2_data('0),
    .egr0_ready(1'b0),
    .egr1_ready(1'b0),
    .egr2_ready(1'b0),
    .rtx_ready(1'b0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr('0),
    .pwdata('0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  seq_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .ins_valid(1'b0),
    .ins_data('0),
    .rel_ready(1'b0),
    .rtq_credit(1'b0),
    .cfg_timeout('0),
    .cfg_restart_valid(1'b0),
    .cfg_restart_stream('0),
    .cfg_restart_seq('0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    longest = 0;
    foreach (LENGTH[chain])
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = longest + COMPARED;
    sent = new[cycles];
    $display("shifting %0d chains for %0d cycles, the longest chain %0d flops", CHAINS, cycles, longest);

    // Drive a random bit into every chain after each falling edge, and
    // compare what leaves each chain with the bit sent LENGTH cycles earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTS[chain]))
            mismatches[chain]++;
        end
      end
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
      if (cycle % 1000 == 0)
        $display("cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
               INVERTS[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < COMPARED)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d of %0d chains shift, the longest %0d flops", CHAINS, CHAINS, longest);
    else
      $display("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    $finish;
  end

endmodule
