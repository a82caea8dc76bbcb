Clean rebuild of release 1.3
============================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record TOOL_THREADS=12`` was
run once, in a fresh clone of commit ``d33efef`` with ``build/`` pointing to
an empty folder, from 22:19 to 01:21 (182 minutes), and ended ``34 passed,
0 failed``. It builds and checks A0 of both levels, B0 of both levels and
A1 of the top, then writes the hand-off views of the three revisions. Other sign-off runs of the working build shared the
machine for its first 20 minutes.

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS: 4 of 4 chains shift, the longest 1522 flops
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   RESET X PASS: 9 control outputs known in all 400 cycles after reset
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 28.5 ps (target 80), top to slice 55.9 ps (target 100), 4 sessions
   SLICE LAYOUT TARGETS PASS: SLVT 1.3% of cells, hold buffers 2.7% of cell area, 0 missed
   TOP LAYOUT TARGETS PASS: SLVT 7.1% of cells, hold buffers 2.1% of cell area, 0 missed
   CLOCK SLEW PASS: seq_slice and seq_top, clock pins at most 80 ps in both modes at SS, TT and FF
   SPARE CELLS PASS: seq_top, 52 clusters, 780 spares (1.17% of 66700 cells, 0.86% of cell area), every spare placed, tied and unused
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN PASS: 4 of 4 chains shift, the longest 1522 flops
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 28.5 ps (target 80), top to slice 55.0 ps (target 100), 4 sessions
   SLICE LAYOUT TARGETS PASS: SLVT 1.3% of cells, hold buffers 2.7% of cell area, 0 missed
   TOP LAYOUT TARGETS PASS: SLVT 7.0% of cells, hold buffers 2.5% of cell area, 0 missed
   SLEW PASS: seq_slice, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   SLEW PASS: seq_top, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   SPARE CELLS PASS: seq_top, 52 clusters, 780 spares (1.16% of 67273 cells, 0.86% of cell area), every spare placed, tied and unused
   SIGNOFF PASS seq_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   RESET X PASS: 9 control outputs known in all 400 cycles after reset
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 28.5 ps (target 80), top to slice 55.9 ps (target 100), 4 sessions
   CLOCK SLEW PASS: seq_top A1, clock pins at most 80 ps in both modes at SS, TT and FF
   TOP LAYOUT TARGETS PASS: SLVT 7.1% of cells, hold buffers 2.1% of cell area, 0 missed
   SPARE CELLS PASS: seq_top, 52 clusters, 780 spares (1.17% of 66700 cells, 0.86% of cell area), 26 used as listed and the rest placed, tied and unused
   wrote build/handoff/a1/manifest.txt
   34 passed, 0 failed

Every final database, DEF file and netlist of A0, B0 and A1 equals the
working build's byte for byte. The record check wrote the figures of all
five configurations into ``runs/signoff.csv``.

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures come from ``runs/recovery_1_2.csv`` and the record
Clean rebuild of release 1.2 with the B0 port target (``signoff_clean_6``),
release 1.3's from this run's sign-off reports, own checks and final
reports. Cells count placed standard cells without taps and fillers,
spares included. Hold is sign-off's worst slack, over 5 ps of uncertainty
in A0 and A1 and 10 ps in B0. A1 differs from A0 only in the patch, so
only its own figures are given.

.. list-table:: release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - slice A0 1.2
     - slice A0 1.3
     - top A0 1.2
     - top A0 1.3
     - top B0 1.2
     - top B0 1.3
   * - cells (spares)
     - 34,208
     - 34,873 (375)
     - 71,619
     - 66,700 (780)
     - 72,310
     - 67,273 (780)
   * - cell area
     - 5,137.0 um2
     - 5,205.1 um2
     - 11,450.8 um2
     - 10,943.3 um2
     - 11,504.3 um2
     - 10,991.0 um2
   * - hold buffers, share of cell area
     - 1,764, 2.77%
     - 2.7%
     - 9,606, 6.83%
     - 2,879, 2.1%
     - 10,272, 7.22%
     - 3,417, 2.5%
   * - SLVT share of cells
     - 1.3%
     - 1.3%
     - 3.5%
     - 7.1%
     - 3.5%
     - 7.0%
   * - power at TT (slice alone; top: the block)
     - 36.722 mW
     - 36.891 mW
     - 256.658 mW
     - 255.996 mW
     - 256.866 mW
     - 256.164 mW
   * - register clock spread at SS
     - 27.8 ps
     - 28.5 ps (own skew check)
     - 86.7 ps
     - 72.7 ps
     - 87.7 ps
     - 73.9 ps
   * - worst clock-tree pin at SS
     - 66.8 ps
     - 63.3 ps
     - 78.9 ps
     - 70.1 ps
     - A0's tree
     - A0's tree
   * - skew top to slice (own check, SS)
     -
     -
     - 62.1 ps
     - 55.9 ps
     - 63.2 ps
     - 55.0 ps
   * - setup at SS
     - +237.5 ps
     - +219.4 ps
     - +69.4 ps
     - +35.2 ps
     - +70.4 ps
     - +29.0 ps
   * - hold at SS, FF
     - +27.9, +12.7 ps
     - +26.4, +11.0 ps
     - +24.8, +10.7 ps
     - +10.3, +6.0 ps
     - +19.8, +5.7 ps
     - +5.2, +1.0 ps
   * - B0's changed cells (cap)
     - 3 (1,710)
     - 13 (1,743)
     -
     -
     - 822 (3,580)
     - 831 (3,335)

The slice's B0 keeps A0's figures within 0.8 um2 and its hold reads +21.5
and +8.3 ps. The clock-buffer counts were not recounted in this run, since
``make recovery-table`` was not run on it.

What the spares explain, and what they do not
----------------------------------------------

The spares add 375 cells (45.2 um2) to the slice and 780 (94.0 um2) to the
top, which explains the slice's growth of 665 cells and 68.1 um2 together
with its new placement. Its power at TT rose by 0.17 mW, of which the
spares' leakage is a small part, the rest from the new placement and tree.

The top lost setup slack: +35.2 ps at SS against +69.4 ps. The spares do
not explain this. Its synthesized netlist moved with the slice's new timing
views (worst slack -131.7 ps against -79.9 ps in release 1.2, on the
ingress units' first-slot paths from the dispatcher's credits, which no
change of this release touches), and the layout's setup repair then took
SLVT from 3.5% to 7.1% of cells. A top placed and routed from the same
netlist without spares read 9.2% SLVT, against 12.9% with 80 clusters
(runs record Spare cells and the trial A1). The top also has fewer cells
(66,700 against 71,619) and less cell area, because its hold repair put
2,879 hold buffers (2.1% of cell area) against 9,606 on a placement whose
chains and tree came out differently, with the hold margin raised from 6 to
9 ps and the ports' paths 13 ps further so that B0 stays under its cap.

The top's worst clock-tree pin improved from 78.9 to 70.1 ps and its
registers' spread from 86.7 to 72.7 ps at SS. The first comes from the
split of tree nets whose driver is already the largest buffer; the second
moves with the placement.

A1
--

``make a1`` (the step ``signoff-build-a1``) mapped the patch onto 26
spares of the routed A0 top: 5 INVx1, 4 NAND2, 4 BUFx4, 3 NAND4, 3 NOR4,
3 OAI22, 3 AO22 and 1 AOI22, in clusters 0, 1, 4, 23, 24, 30 and 31. It
touched 61 nets by its own count, and sign-off's frozen check counts 60
rerouted (goal at most 64), with no cell added, removed, resized or moved.
The masks M1 (the new V1 vias' enclosures), V1, M2, V2, M3, V3 and M4
change, and every shape on M5 to M9 and V4 to V8 equals A0's. Timing is
A0's: setup +32.7 ps at SS and hold +9.9 and +9.1 ps at SS and FF on the
flow's extraction. Every patched net and every A0 net that gained a pin is
within the 120 ps limit at SS, the worst at 77.7 ps (an APB holding flop's
net, 42.3 ps inside). The spare-driven nets:

.. list-table::
   :header-rows: 1

   * - net
     - spare
     - routed length
     - transition at SS
   * - ``a1_write_gap_timeout``
     - ``spare_31_mux`` (AO22x1)
     - 19.9 um
     - 65.3 ps
   * - ``a1_timeout_ok``
     - ``spare_23_mux`` (AO22x1)
     - 11.9 um
     - 63.9 ps
   * - ``a1_restart_known``
     - ``spare_31_inv_a`` (INVx1)
     - 8.2 um
     - 55.0 ps
   * - ``a1_timeout_b_clear``, ``a1_restart_a_clear``,
       ``a1_timeout_a_clear``, ``a1_refused_input``
     - ``spare_4_buf``, ``spare_1_buf``, ``spare_24_buf``, ``spare_30_buf``
       (BUFx4)
     - 36.1, 32.6, 26.2, 6.7 um
     - 41.6, 35.9, 30.8, 30.3 ps
   * - the ORs, NORs and tests of the data bits and the decode (17 nets)
     - NAND4, NAND2, AOI22, OAI22, NOR4 and INVx1 of clusters 1, 4, 24 and
       31
     - 0.6 to 9.4 um
     - 26.2 to 47.9 ps
   * - ``a1_refused_gate``
     - ``spare_30_mux`` (AO22x1)
     - 1.2 um
     - 18.1 ps
   * - ``a1_revision_one``
     - ``spare_0_inv_b`` (INVx1)
     - 3.9 um
     - 0.5 ps

The sign-off command passed A1 with 30 checks, frozen among them (14 of 14 items), equiv and rtl against the resynthesized A1 sources and the A1 RTL, and A1's goals (no changed cell, 60 rerouted nets against at most 64). Every own check passed on A1, the spare check with the 26 spares of the patch's list connected as listed and every other spare tied and unused.

Testbench
---------

The mutant that survived release 1.2's draw of the top was recorded as
entry 1's bank match in slice 5's write buffer. Applied by hand to a copy
of the RTL, it is entry 6's bank 3 match (Yosys numbers the flattened
array from the top), and the window run now fills each row's write buffer
to its seventh entry on bank 3 while a head is missing, which catches it.
The top's draw catches 30 of 30 and 20 of 20 in this run.

Not run
-------

The release bars (``make signoff-release``) were not run on this build.
