Clean rebuild of release 1.3 with the RTL mends
===============================================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record TOOL_THREADS=12`` was
run once, in a fresh clone of commit ``e731147`` with ``build/`` pointing to
an empty folder, from 08:56 to 12:31 (215 minutes), and ended
``36 passed, 0 failed``. It builds and checks A0 of both levels, B0 of both levels and
A1 of the top, then writes the hand-off views of the three revisions. The
commit holds the window and APB mends and the bench runs ``far_edge`` and
``reset_powerup`` (runs record Window far edge and the APB request at
power-up). A sign-off run of the working build's top, limited to some logic
and timing checks, shared the machine for the first 15 minutes.

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-bench: 13 passed, 0 failed
   SCAN PASS: 4 of 4 chains shift, the longest 1522 flops
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   RESET X PASS: 9 control outputs known in all 400 cycles after reset
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 27.1 ps (target 80), top to slice 63.3 ps (target 100), 4 sessions
   SLICE LAYOUT TARGETS PASS: SLVT 1.9% of cells, hold buffers 2.9% of cell area, 0 missed
   TOP LAYOUT TARGETS PASS: SLVT 9.9% of cells, hold buffers 5.2% of cell area, 0 missed
   CLOCK SLEW PASS: seq_slice and seq_top, clock pins at most 80 ps in both modes at SS, TT and FF
   SPARE CELLS PASS: seq_top, 52 clusters, 780 spares (1.11% of 70387 cells, 0.84% of cell area), every spare placed, tied and unused
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN PASS: 4 of 4 chains shift, the longest 1522 flops
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 26.7 ps (target 80), top to slice 64.0 ps (target 100), 4 sessions
   SLICE LAYOUT TARGETS PASS: SLVT 1.9% of cells, hold buffers 3.0% of cell area, 0 missed
   TOP LAYOUT TARGETS PASS: SLVT 9.9% of cells, hold buffers 5.2% of cell area, 0 missed
   SLEW PASS: seq_slice, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   SLEW PASS: seq_top, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   SPARE CELLS PASS: seq_top, 52 clusters, 780 spares (1.11% of 70423 cells, 0.84% of cell area), every spare placed, tied and unused
   SIGNOFF PASS seq_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-bench-a1: 13 passed, 0 failed
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   RESET X PASS: 9 control outputs known in all 400 cycles after reset
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 27.1 ps (target 80), top to slice 63.3 ps (target 100), 4 sessions
   CLOCK SLEW PASS: seq_top A1, clock pins at most 80 ps in both modes at SS, TT and FF
   TOP LAYOUT TARGETS PASS: SLVT 9.9% of cells, hold buffers 5.2% of cell area, 0 missed
   SPARE CELLS PASS: seq_top, 52 clusters, 780 spares (1.11% of 70387 cells, 0.84% of cell area), 24 used as listed and the rest placed, tied and unused
   wrote build/handoff/a1/manifest.txt
   36 passed, 0 failed

Every final database, DEF file and netlist of A0, B0 and A1 equals the
working build's byte for byte, which was built at 8 and at 12 threads with
the same result. The record check wrote the figures of all five
configurations into ``runs/signoff.csv``.

Against release 1.3's first candidate
-------------------------------------

The first candidate's figures come from the runs record Clean rebuild of
release 1.3 (``signoff_clean_7``), this build's from its sign-off reports,
own checks, final reports and ``make tree-report`` on its databases. Cells
count placed standard cells without taps and fillers, spares included. Hold
is sign-off's worst slack, over 5 ps of uncertainty in A0 and A1 and 10 ps
in B0.

.. list-table:: mended candidate against the first candidate of release 1.3
   :header-rows: 1

   * - figure
     - slice A0 first
     - slice A0 mended
     - top A0 first
     - top A0 mended
     - top B0 first
     - top B0 mended
   * - cells (spares)
     - 34,873 (375)
     - 35,454 (390)
     - 66,700 (780)
     - 70,387 (780)
     - 67,273 (780)
     - 70,423 (780)
   * - cell area
     - 5,205.1 um2
     - 5,286.1 um2
     - 10,943.3 um2
     - 11,238.7 um2
     - 10,991.0 um2
     - 11,246.2 um2
   * - hold buffers, share of cell area
     - 2.7%
     - 2.9%
     - 2,879, 2.1%
     - 7,082, 5.2%
     - 3,417, 2.5%
     - 5.2%
   * - SLVT share of cells
     - 1.3%
     - 1.9%
     - 7.1%
     - 9.9%
     - 7.0%
     - 9.9%
   * - power at TT (slice alone; top: the block)
     - 36.891 mW
     - 36.864 mW
     - 255.996 mW
     - 257.056 mW
     - 256.164 mW
     - 257.170 mW
   * - static drop
     - 0.58%
     - 0.53%
     - 1.78%
     - 1.78%
     - 1.78%
     - 1.78%
   * - register clock spread at SS
     - 28.5 ps (own skew check)
     - 27.1 ps (own skew check)
     - 72.7 ps
     - 101.5 ps
     - 73.9 ps
     - A0's tree
   * - worst clock-tree pin at SS
     - 63.3 ps
     - 65.9 ps
     - 70.1 ps
     - 79.9 ps
     - A0's tree
     - A0's tree
   * - skew top to slice (own check, SS)
     -
     -
     - 55.9 ps
     - 63.3 ps
     - 55.0 ps
     - 64.0 ps
   * - setup at SS
     - +219.4 ps
     - +152.3 ps
     - +35.2 ps (flat +27.8)
     - +57.9 ps (flat +51.7)
     - +29.0 ps (flat +23.4)
     - +57.7 ps (flat +50.0)
   * - hold at SS, FF
     - +26.4, +11.0 ps
     - +22.0, +9.2 ps
     - +10.3, +6.0 ps
     - +20.2, +10.2 ps
     - +5.2, +1.0 ps
     - +14.1, +5.1 ps
   * - B0's changed cells (cap)
     -
     -
     -
     -
     - 831 (3,335)
     - 229 (3,519)

The slice's B0 changed 110 cells of a cap of 1,772 (82 added, 25 resized,
3 moved), against 13 of 1,743 on the first candidate, and reads setup
+152.6 ps and hold +17.2 and +7.4 ps.

What moved, and why
-------------------

The mends add two flops and a few gates to the top and one AND term to the
slice's window check. The rest of the change comes from synthesis and
placement. The slice's worst setup path now runs from the input queue's
valid flop through the window check's drop-record compare (``drop_seq``),
which the mend does not touch. It lost 67 ps, because synthesis mapped that
compare differently, and keeps +152 ps. The slice's new timing views moved
the synthesized top (39,677 cells against 39,666, while the slice's synthesis
grew from 25,221 to 25,310), and its
layout came out with more hold repair: 7,082 hold buffers (5.2% of cell
area) and 9.9% SLVT, against 2,879 and 7.1%, with setup +57.9 ps against
+35.2 ps and hold at FF +10.2 ps against +6.0 ps. The count is above
release 1.2's aim of 5%, the tree pin at 79.9 ps is above its aim of
70 ps and the registers' spread at 101.5 ps above its aim of 50 ps. All
three stand in ``signoff/pending``. Release 1.3's earlier trials had
already shown that the top's hold count and clock figures swing this much
with small changes of its netlist.

B0 changed 229 cells at the top against 831 on the first candidate, and
added 36 cells against 573. A0's hold at FF rose from +6.0 to +10.2 ps, so
fewer endpoints fall short of B0's larger uncertainty; the endpoints were
not counted by class in this run.

A1
--

``make a1`` mapped the patch onto 24 spares of the routed A0 top: 3 INVx1,
4 NAND2, 1 NOR2, 4 BUFx4, 4 NAND4, 2 NOR4, 2 OAI22, 1 AOI22 and 3 AO22, in
clusters 1, 3, 25, 26, 30, 31 and 32. It touched 59 nets, and sign-off's
frozen check counts 58 rerouted (goal at most 64), with no cell added,
removed, resized or moved. An XOR of the top cell's shapes down to the standard
cells, with klayout, finds M2, M3, M4, V1, V2 and V3 changed, and M1 and V4
unchanged (the new vias' M1 enclosures lie inside the pins), and sign-off's
frozen check finds M5 to M9 and V4 to V8 unchanged. Timing is A0's within
0.1 ps: setup +57.8 ps at SS and hold +20.2 and +10.2 ps at SS and FF on
sign-off's extraction. Every patched net and every A0 net
that gained a pin is within the 120 ps limit at SS, the worst at 81.7 ps
(the net of an APB holding flop, ``u_apb.hold_wdata[15]``, 38.3 ps
inside). Of the spare-driven nets, ``a1_timeout_ok`` (AO22x1, 14.0 um) is
the slowest at 64.9 ps. ``REVISION`` bit 0 again comes from a spare
inverter (``spare_30_inv_b``). The sign-off command passed A1 with 30
checks, frozen among them (14 of 14 items), and every own check passed on
A1, the bench in both simulators on the patched copy and the spare check
with the 24 spares of the patch's list connected as listed.

Not run
-------

The release bars (``make signoff-release``) are not part of this run.
