// Control outputs after reset from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

  import seq_pkg::*;

  localparam real CORE_NS = 1.176;
  localparam real APB_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ing0_credit, ing1_credit, ing2_credit;
  logic egr0_valid, egr1_valid, egr2_valid;
  logic rtx_valid;
  logic pready, pslverr;
  logic [MSG_BITS-1:0] egr0_data, egr1_data, egr2_data;
  logic [RTX_BITS-1:0] rtx_data;
  logic [31:0] prdata;
  logic [8:0] scan_out;
  logic core_released = 1'b0;
  logic apb_released = 1'b0;
  int unknown_at_start;
  int unknown_cycles;
  int first_unknown_cycle;
  string first_unknown;

  seq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ing0_valid(1'b0),
    .ing1_valid(1'b0),
    .ing2_valid(1'b0),
    .ing0_data('0),
    .ing1_data('0),
    .ing2_data('0),
    .ing0_credit(ing0_credit),
    .ing1_credit(ing1_credit),
    .ing2_credit(ing2_credit),
    .egr0_valid(egr0_valid),
    .egr1_valid(egr1_valid),
    .egr2_valid(egr2_valid),
    .egr0_data(egr0_data),
    .egr1_data(egr1_data),
    .egr2_data(egr2_data),
    .egr0_ready(1'b0),
    .egr1_ready(1'b0),
    .egr2_ready(1'b0),
    .rtx_valid(rtx_valid),
    .rtx_data(rtx_data),
    .rtx_ready(1'b0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr('0),
    .pwdata('0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_NS / 2) clk = ~clk;
  always #(APB_NS / 2) pclk = ~pclk;

  // Hold each reset for the specification's minimum length. The egress and
  // retransmit ready inputs stay low, so that no handshake can clear an
  // output register that the reset left unknown.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    core_released <= 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    apb_released <= 1'b1;
    $display("APB reset released at %0.3f ns", $realtime);
  end

  // Check every control output on each falling core edge once both resets
  // have been held for their length
  initial begin
    logic [8:0] control;
    unknown_cycles = 0;
    first_unknown_cycle = -1;

    // See that the run starts unknown, or the check below proves nothing
    #(CORE_NS / 4);
    control = {ing0_credit, ing1_credit, ing2_credit, egr0_valid, egr1_valid, egr2_valid, rtx_valid, pready, pslverr};
    unknown_at_start = 0;
    foreach (control[bit_index])
      unknown_at_start += $isunknown(control[bit_index]);
    $display("start: %0d of 9 control outputs unknown before the first clock edge", unknown_at_start);

    wait (core_released && apb_released);
    $display("checking the control outputs for %0d core cycles", CHECKED_CYCLES);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      control = {ing0_credit, ing1_credit, ing2_credit, egr0_valid, egr1_valid, egr2_valid, rtx_valid, pready, pslverr};
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (first_unknown_cycle < 0) begin
          first_unknown_cycle = cycle;
          first_unknown = $sformatf("ing_credit %b%b%b, egr_valid %b%b%b, rtx_valid %b, pready %b, pslverr %b",
                                    ing0_credit, ing1_credit, ing2_credit, egr0_valid, egr1_valid, egr2_valid,
                                    rtx_valid, pready, pslverr);
          $display("unknown control output in cycle %0d: %s", cycle, first_unknown);
        end
      end
      if (cycle % 100 == 0)
        $display("cycle %0d, %0d cycles with an unknown control output", cycle, unknown_cycles);
    end
    if (unknown_at_start == 0)
      $display("RESET X FAIL: every control output is known before the first clock edge, so the start is not unknown");
    else if (unknown_cycles == 0)
      $display("RESET X PASS: 9 control outputs known in all %0d cycles after reset", CHECKED_CYCLES);
    else
      $display("RESET X FAIL: %0d of %0d cycles after reset with an unknown control output", unknown_cycles, CHECKED_CYCLES);
    $finish;
  end

endmodule
