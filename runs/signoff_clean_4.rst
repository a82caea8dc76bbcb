Clean rebuild with the rebuilt clock trees
==========================================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record`` was run once in a
fresh clone of commit ``330aa8d``, with ``build/`` pointing to an empty
folder. That commit holds the 80 ps clock-path limit in both levels'
constraints and the layout changes of the runs record Clock tree and chain
ends. It rebuilt A0 of both levels from the RTL, then B0 by the same three
ECO rounds as in release 1.0, ran the sign-off command on all four
configurations and the own checks on both revisions, and built the hand-off
views. It took 111 minutes and ended::

   23 passed, 0 failed

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff/pending`` is empty. The B0 top's electrical check, open in
release 1.0 on one pin of A0's clock tree, passes at every corner and mode,
and the worst data pin of the B0 top reads 87.9 ps at SS against 90 ps.
``make own-clock-slew`` now measures the tree instead of reporting "not
applicable". The step ``own-clock-slew`` is the 23rd; release 1.0's run had
22 steps.

::

   CLOCK SLEW PASS: seq_slice and seq_top, clock pins at most 80 ps in both modes at SS, TT and FF
   SLEW PASS: seq_top, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   CLOCK SKEW PASS: within a slice 36.2 ps (target 80), top to slice 55.2 ps (target 100), 4 sessions
   TOP LAYOUT TARGETS PASS: SLVT 8.5% of cells, hold buffers 8.6% of cell area, 0 missed

The final databases, DEF files and netlists of A0 and B0 of both levels are
byte for byte those of the working build, from which the figures of the
runs record Clock tree and chain ends were taken. The record check wrote the
new figures into ``runs/signoff.csv``.

A0 before and after
-------------------

Release 1.0's figures come from its clean run ``signoff_clean_2``, and this
release's from ``signoff_clean_4``. Slack is sign-off's, skew and flat
timing are the own checks', and the tree's worst pin is the clock-slew
check's at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 1.0
     - slice, now
     - top, 1.0
     - top, now
   * - setup at SS
     - +124.4 ps
     - +158.9 ps
     - +74.0 ps
     - +69.5 ps
   * - hold at SS and FF, 5 ps uncertainty
     - +27.0, +15.0 ps
     - +27.3, +13.9 ps
     - +12.9, +4.9 ps
     - +27.3, +11.6 ps
   * - flat timing of both netlists, setup and hold at FF
     -
     -
     - +82.8, +6.0 ps
     - +86.6, +11.6 ps
   * - skew, within a slice and top to slice (targets 80 and 100 ps)
     - 24.0 ps
     - 36.2 ps
     - 50.5 ps
     - 55.2 ps
   * - worst tree pin at SS (80 ps)
     - 89.8 ps
     - 56.3 ps
     - 101.9 ps
     - 78.2 ps
   * - hold buffers, share of cell area (under 10%)
     - 8.7%
     - 8.6%
     - 3.8%
     - 8.6%
   * - SLVT share of cells (at most 25%)
     - 1.3%
     - 1.1%
     - 6.5%
     - 8.5%
   * - static IR drop
     - 0.62%
     - 0.54%
     - 1.77%
     - 1.77%
   * - cells, taps and fillers apart
     - 40,601
     - 40,558
     - 69,028
     - 74,349

The top's hold buffers went from 3.8% to 8.6% of its cell area, 11,934
cells. The rebuilt top tree spreads its registers over 88.9 ps at SS on the
routed layout, against 61.9 ps in release 1.0, and its hold repair pads
what that spread leaves short. The hold repair on placement estimates
placed 3,501 of them, the one on routed estimates 7,199 more, and the one on
the extracted layout 1,234. The share stays under the 10% of the
specification, with 1.4 points left, which B0 did not use. The trials of
the runs record Clock tree and chain ends show the trade: evening out the
tree at global route cut the share from 10.0% to 8.4% in one trial, but
skew and slew moved against each other in every other setting tried.

B0 before and after
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 1.0
     - slice, now
     - top, 1.0
     - top, now
   * - setup at SS
     - +124.4 ps
     - +158.9 ps
     - +71.9 ps
     - +72.4 ps
   * - hold at SS and FF, 10 ps uncertainty
     - +22.0, +10.5 ps
     - +22.7, +8.9 ps
     - +7.6, +3.6 ps
     - +21.3, +6.6 ps
   * - flat timing of both netlists, setup and hold at FF
     -
     -
     - +82.9, +4.7 ps
     - +87.3, +2.1 ps
   * - cells changed (cap)
     - 9 (2,030)
     - 15 (2,030): 3 added, 11 resized, 1 moved
     - 308 (3,451)
     - 258 (3,451): 34 added, 148 resized, 76 moved
   * - hold buffers added by the ECO
     - 0
     - 2
     - 9
     - 0
   * - worst tree pin at SS, own check (80 ps)
     - 89.8 ps
     - 56.3 ps
     - 100.9 ps
     - 78.3 ps
   * - worst data pin at SS (90 ps)
     - 85.1 ps
     - 79.6 ps
     - 83.9 ps
     - 88.0 ps
   * - skew, within a slice and top to slice
     - 24.0 ps
     - 36.2 ps
     - 51.1 ps
     - 56.8 ps
   * - hold buffers, share of cell area
     - 8.7%
     - 8.6%
     - 3.8%
     - 8.6%
   * - SLVT share of cells
     - 1.3%
     - 1.1%
     - 6.4%
     - 8.5%

The three ECO rounds changed no cell of the tree, the pins or the outline
(sign-off's ``frozen`` check: 0 changes in each), and each B0 netlist was
proved equivalent to its A0 netlist, register by register. B0's repeaters
took every data net under 90 ps. A0 already held hold 5 ps past B0's 10 ps
of uncertainty at the top, so the ECO added no hold buffer there.

Weak points
-----------

- The top's worst tree pin, the input of ``clkbuf_9_3__f_clk`` on a 246 um
  trunk net behind a BUFx24, keeps 1.8 ps below the project's 80 ps in A0
  and 1.7 ps in B0. It keeps 11.7 ps below B0's 90 ps.
- The B0 top's flat hold at FF is +2.1 ps, against +4.7 ps in release 1.0.
  Sign-off's own hold of the B0 top, timed on the slice's views, is +6.6 ps.
- The B0 top's worst data pin is 88.0 ps, 2 ps under its limit.
- The top's hold buffers doubled their share, as above.

Mutants, coverage, the bench and every other sign-off figure are those of
release 1.0: 29 of 30 and 20 of 20 in the slice's draw with one mutant
proved equivalent, 30 of 30 and 20 of 20 in the top's, and 2.551 Gmsg/s
each way.
