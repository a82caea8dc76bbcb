Chain ends through inverters
============================

The tree report of release 1.1 traced each scan output back through
buffers only, so the slice's ``scan_out[1]``, whose last net passes
through inverters, read "no flop drives it", and the report still ended
as a pass. ``flow/clock_tree_report.tcl`` now traces every scan output
through buffers and inverters (``BUF``, ``HB``, ``INV``, ``CKINV``) to the
QN pin of a scan flop (``SDFH``), the same cells that the scan chain check
passes. The chain table gives the buffers and inverters passed on the way.
The distances to the port, the clock driver, the clock gate and the
functional loads are measured as before, and the loads walk now also passes
through the inverters of that path, so that they are not counted as loads.

A chain end that cannot be traced to a scan flop now fails the run. The
report is still written, with the reason in that row, and then the run
stops with a non-zero status, so ``make tree-report`` stops too. The trace
stops at a port with no net, an unconnected buffer or inverter input, a net
without a driving cell or driven by an input port, a loop, and any other
driving cell. A scan output driven from a slice instance at the top counts
as untraced as well, because the report does not descend into the slice.
No chain of the current top ends that way.

Current databases
-----------------

You run the report on the databases of the working build, which are byte for
byte those of the clean rebuild ``signoff_clean_4``, with that rebuild's
sign-off parasitics at SS (``CLEAN`` is its build folder)::

   make tree-report tree-report-b0 TREE_REPORT_THREADS=2 \
     TREE_SLICE_SPEF=$CLEAN/signoff/seq_slice/parasitics/SS.spef \
     TREE_TOP_SPEF=$CLEAN/signoff/seq_top/parasitics/SS.spef \
     TREE_SLICE_B0_SPEF=$CLEAN/signoff/seq_slice_b0/parasitics/SS.spef \
     TREE_TOP_B0_SPEF=$CLEAN/signoff/seq_top_b0/parasitics/SS.spef

All four levels passed in about 6 s in all::

   4 scan chain ends traced to a scan flop
   worst clock pin u_output.u_fifo.g_entry[0].u_gate.u_cell/CLK at 56.3 ps, trunk 46.5 um
   9 scan chain ends traced to a scan flop
   worst clock pin clkbuf_9_3__f_clk/A at 78.2 ps, trunk 120.6 um

The slice's ``scan_out[1]`` ends at ``u_input.port_data[231]``. Its QN
passes through two inverters, ``_42148_`` from synthesis and
``rebuffer10924`` from timing repair, and then the output buffer
``output10595``. A walk of ``11_final.v`` with the scan chain check's
netlist reader finds the same cells. Every other figure of the A0 reports, trees and chain
ends alike, is the same as the release 1.1 report on these databases.

=====  ===========  =================================================  =======  =========  =====  ======  ====  ====
level  port         last flop                                          buffers  inverters  port   driver  gate  load
=====  ===========  =================================================  =======  =========  =====  ======  ====  ====
slice  scan_out[0]  ``u_input.port_data[151]``                         3        0          93.7   3.5     32.7  1.4
slice  scan_out[1]  ``u_input.port_data[231]``                         1        2          80.2   1.4     36.1  1.1
slice  scan_out[2]  ``u_output.u_fifo.g_entry[0].entry_data[255]``     2        0          48.3   5.2     23.6  21.8
slice  scan_out[3]  ``u_gap.evt_retransmit``                           2        0          10.6   3.9     \-    7.9
top    scan_out[0]  ``u_regs.cfg_restart_seq[56]``                     10       0          466.5  1.8     \-    0.7
top    scan_out[1]  ``g_ingress[0].u_ingress.g_entry[9].data_q[183]``  7        0          300.9  6.2     98.0  1.2
top    scan_out[2]  ``g_ingress[0].u_ingress.g_entry[3].data_q[238]``  7        0          268.4  2.5     19.3  1.8
top    scan_out[3]  ``slice_rst_n[0]``                                 4        0          159.6  1.9     \-    2.1
top    scan_out[4]  ``g_egress[1].u_merge.second_data[28]``            9        0          454.8  5.3     41.4  0.3
top    scan_out[5]  ``g_ingress[0].u_ingress.g_entry[3].data_q[38]``   8        0          319.9  8.7     70.0  6.5
top    scan_out[6]  ``g_ingress[1].u_ingress.g_entry[6].data_q[88]``   7        0          288.4  12.3    44.1  14.9
top    scan_out[7]  ``slice_rst_n[3]``                                 5        0          209.0  9.4     \-    2.3
top    scan_out[8]  ``u_apb.hold_wdata[18]``                           5        0          220.5  5.1     \-    1.5
=====  ===========  =================================================  =======  =========  =====  ======  ====  ====

Distances are in um. The B0 slice gives the same chain ends and the same
worst pin. The B0 top gives the same chain ends, and its worst clock pin is
``clkbuf_5_0_0_clk/A`` at 78.3 ps on a 103.7 um trunk.

=====================================  =========  ==========
slice ``scan_out[1]``                  1.1        now
=====================================  =========  ==========
report row                             no flop    traced
run status with an untraced chain end  pass       fail
=====================================  =========  ==========

Failure on a cut chain
----------------------

A copy of the slice database was cut in a scratch folder: a short script in
the router walked ``scan_out[1]`` back to its flop, disconnected the input A
of the last cell before the flop (the inverter ``_42148_``) and wrote the
copy with ``write_db``. The working database was left unchanged. The
report on the copy failed with status 2 from make, and its table names the
cut::

   make tree-report TREE_REPORT_THREADS=2 TREE_REPORT_DIR=$SCRATCH \
     TREE_SLICE_ODB=$SCRATCH/11_final_cut.odb TREE_SLICE_SPEF=... TREE_TOP_SPEF=...

   scan_out[1]: no scan flop found, the input A of _42148_ (INVx3_ASAP7_75t_L) is not connected
   3 scan chain ends traced to a scan flop
   CLOCK TREE REPORT FAIL: 1 of 4 chain ends of slice not traced to a scan flop: scan_out[1]

The parasitics check still passed on the copy, with three warnings that
net ``net7214`` has no pin ``_42148_:A``. With its default inputs in a
build that holds no sign-off parasitics, the report stops with
``cannot run, no build/signoff/seq_slice/parasitics/SS.spef``.

Not run
-------

Only SS was run. The other stops of the trace (a loop, a net driven by an
input port, a slice instance or any other cell) were not exercised on a
database.
