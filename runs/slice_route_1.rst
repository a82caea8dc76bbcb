Slice route and first whole sign-off
====================================

The placed slice at eight streams (slice_place_2) was taken through the
clock tree, timing repair, global and detailed route, fill and the GDS merge,
and the sign-off command was run on it whole. The first sign-off run
(slice_route_1) failed eight checks. Four were faults of the flow or of the
sign-off configuration and were mended in slice_route_2, which failed gate
simulation alone, on the top's RTL assertions. slice_route_4 then raised the
hold margin so that every endpoint keeps 10 ps at each corner, and its
sign-off run failed only on the pending row for gate simulation, whose runs
had meanwhile passed after the top's assertions were corrected. Without that
row the slice passed sign-off.

Clock tree
----------

The tree was built on the 6,358 registers and 20 clock gates with the bank
clock pins disconnected, from LVT buffers, with clock wires estimated on M5, a
skew bound of 60 ps and a register slew bound of 45 ps at SS. The tree builder
reported::

   Latency 250.5 - 265.4 ps, skew 14.9 ps, largest slew at a register 44.2 ps, wire 17036 um

The gates hold 5,120 of the flops, so only 56 leaves are free of a gate, and
the nearest of them lies up to 110 um from a bank's clock pin. A copy of that
leaf beside the pin, fed from the leaf's own input, made bank 0 about 95 ps
late, and the long wire on that tree net delayed its own registers by up to
35 ps. Each bank is now fed through two BUFx12 cells, one beside a tree cell
and one beside the pin, from the level of the ungated tree that brings it
nearest to 30 ps ahead of the registers' mean arrival (270.6 ps)::

   bank u_banks.g_bank\[0\].u_sram.u_macro fed from clknet_leaf_4_clk, 274.1 ps
   bank u_banks.g_bank\[1\].u_sram.u_macro fed from clknet_leaf_4_clk, 235.3 ps
   bank u_banks.g_bank\[2\].u_sram.u_macro fed from clknet_leaf_5_clk, 239.7 ps
   bank u_banks.g_bank\[3\].u_sram.u_macro fed from clknet_leaf_4_clk, 228.4 ps

Stages
------

Each stage of slice_route_4, timed at SS and FF together (slacks are the
worst over both corners):

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - setup WNS
     - hold WNS
     - note
   * - 7_cts
     - placement estimate
     - +63.9 ps
     - -52.7 ps
     - constraints read again behind the tree
   * - 8_repair
     - placement estimate
     - +92.3 ps
     - +16.1 ps
     - 5,562 hold buffers
   * - 9_global_route, before repair
     - global route
     - +46.5 ps
     - +9.7 ps
     - 661 gcell edges over the adjusted capacity, none over the tracks
   * - 9_global_route, after repair
     - global route
     - +109.8 ps
     - +16.6 ps
     - 707 more hold buffers, 163 gcell edges over the adjusted capacity
   * - 10_route
     - routed
     -
     -
     - 0 router violations
   * - 11_final at SS
     - extracted
     - +117.3 ps
     - +27.5 ps
     - 282,483 fillers
   * - 11_final at FF
     - extracted
     - +382.9 ps
     - +15.4 ps
     -

Hold margin
-----------

slice_route_2 repaired hold 15 ps past the uncertainty. Its worst FF
endpoint after extraction kept 4.8 ps (5.6 ps at sign-off): ``scan_in[0]``
into the first flop of chain 0, whose minimum input delay of 0 counts from the
mean clock arrival while that flop's clock comes 14 ps later. That is less
than B0's extra 5 ps of hold uncertainty and about what a flat timing of the
top loses inside a block. A margin of 20 ps kept 17 ps at FF but took the hold
buffers to 10.9% of cell area, over the 10% target. slice_route_4 uses 17 ps.

slice_route_3 had repaired slew again after the hold repair at global route,
to bring the nets over 90 ps under the aim. On the global-route estimates it
found no net over the aim, the hold repair that followed padded 377 narrow
endpoints with 188 more buffers (8.4% of cell area), and after extraction one
net stood at 94 ps and FF hold at 5.0 ps. The change was taken back, and its
figures in the table of runs are from the flow's own report, since it was not
signed off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_1
     - slice_route_2
     - slice_route_4
   * - setup WNS at SS, sign-off
     - +138.1 ps
     - +113.4 ps
     - +124.4 ps
   * - hold WNS at SS, TT and FF, sign-off
     - 9.7 ps at the worst corner
     - 13.1, 7.9 and 5.6 ps
     - 27.0, 21.0 and 15.0 ps
   * - register skew, sign-off
     -
     - 22.2 ps
     - 22.6 ps
   * - register skew at SS and FF, own report
     - 24.5 and 17.8 ps
     - 24.0 and 18.7 ps
     - 23.9 and 16.8 ps
   * - data nets over 90 ps at SS
     - 5
     - 2
     - 3
   * - hold endpoints under 10 ps, SS and FF
     - 0 and 0
     - 0 and 1
     - 0 and 0
   * - cells, cell area
     - 39,506, 5,731 um2
     - 39,999, 5,740 um2
     - 40,601, 5,807 um2
   * - SLVT share of cells
     - 0.5%
     - 0.7%
     - 1.3%
   * - hold buffers, share of cell area
     - 8.5%
     - 8.1%
     - 8.7%
   * - utilization with banks and taps
     - 57.2%
     - 57.3%
     - 57.6%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop (limit 0.75%)
     -
     - 0.62%
     - 0.62%
   * - power of the workload
     -
     - 36.7 mW
     - 36.7 mW, 29.8 mW of it in the banks

The nets over 90 ps lie on ``ins_data`` paths, between a small buffer behind
the port and the first hold buffer before the port register (91 to 94 ps).
Hold repair runs after the last slew repair and adds their loads, so they
stand above the 90 ps aim, though inside the SDC's 120 ps. B0 must mend them.

Sign-off
--------

The first run ended ``SIGNOFF FAIL seq_slice (not signed off): 20 passed;
failed: bench, coverage, gatesim, structure, power, ir, electrical, record``::

   fail constant_output: 23 constant outputs not listed under [[allow]] what = "constant_output": rtq_data[35], ...
   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_restart_stream[3], cfg_restart_stream[4]
   fail slew/func/SS: 43 pins over; worst u_output.u_fifo.g_entry[2].entry_data[230]$_DFF_P_/SE 0.1528 ns (at most 0.12)
   fail port_buffers: 35 ports meet logic with no buffer or pad between: cfg_restart_seq[0], ...
   error run: run test=window,seed=4 of seq_tb does not pass: BENCH FAIL: 24 errors, after: ERROR: cycle 13439: write buffer storm on bank 0 ...
   error run: the workload test=workload,seed=1 fails on the final netlist: it is not in the bench
   fail dut: seq_slice must stand as seq_tb.dut.u_slice_0; found: seq_tb.dut.g_slice[0].u_slice, ...
   error run: runs/signoff.csv has no row for seq_slice: run once with --record, and commit it

The causes and fixes:

- At eight streams the local stream number needs three of the five bits of
  ``cfg_restart_stream``, and the request word leaves bits 39:35, 47:46 and
  63:48 at zero. These are listed as allowed, with that reason.
- Repair leaves a net under case analysis unbuffered, so ``scan_en`` kept a
  weak tree and reached 153 ps at the SE pins. The repair stages now lift the
  case analysis for ``repair_design`` alone.
- The flow had never buffered the ports, and 35 inputs still met logic once
  hold buffers had covered the rest. The repair stage now runs
  ``buffer_ports`` first.
- The slice's design description named the slice instance ``u_slice_0``,
  while the top's RTL places it as ``g_slice[0].u_slice``. That broke the
  bench check and, through it, the power and IR checks.
- The window run's failure in the coverage build did not recur in later runs,
  with no change to the bench or the RTL on this side. The bench was being
  edited alongside, so the cause is not known.

The second run ended ``SIGNOFF FAIL seq_slice (not signed off): 26 passed;
failed: gatesim``::

   fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: seq_top.sv:352: Assertion failed in seq_tb.dut.g_check[4].quiet_slice_in_reset

Every one of the 22 gate simulations stopped at the first clock edge (1 ns),
from every start, on the synthesized netlist as on the final one. The top's
assertions ``quiet_slice_in_reset`` and, from the all-ones start,
``no_request_over_held`` fired before the core reset had cleared the top's
registers, so no run reached the slice. This fault of the RTL was listed as
pending.

The run on slice_route_4 ended ``SIGNOFF FAIL seq_slice (not signed off): 26
passed; failed: gatesim`` for another reason::

   fail pending/*: nothing fails under the pending row seq_slice:gatesim: remove the row

All 22 gate simulations passed there, because the top's checks now wait for
the reset pin, so the row was removed. The same database was then signed off
again, and the run ended::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

That run started from the standing build folder, not from a clean checkout,
so it does not replace the clean rebuild of every level.

Not run
-------

The top's flat timing into the routed slice was not checked here. The slack
of every path through a bank rests on the bank's typical-only timing view
with a 10% derate, so those figures are estimates. Mutants passed with six
survivors, which are the bench's to answer.
