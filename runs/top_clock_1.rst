Top clock distribution
======================

Release 1.1's top tree was the tree builder's own, from the ``clk`` pin
down. Its worst pin, ``clkbuf_9_3__f_clk/A`` at the end of a 245.8 um trunk
net, read 78.2 ps at SS on sign-off's extraction, the top's registers spread
over 88.9 ps at SS, and other placements of the same script gave up to
113.5 ps between top and slice registers. This record follows the designed
trunk of the plan's section Top clock distribution through four attempts on
the main placement and one second placement.

Every figure below is at SS on sign-off's extraction unless it says
otherwise. Each layout was built with ``make top-final TOOL_THREADS=8`` and
extracted with ``signoff run signoff/seq_top.toml --only parasitics`` (with
``slack,electrical`` where given), each run into its own folder. The tree
pins come from ``flow/clock_tree_report.tcl`` (the ``make tree-report``
script) on that SPEF. Tap arrivals, the register spread and the distance
between top and slice registers were read with the timer on the same SPEF,
by the measure of ``report_slice_skew`` (slice registers at their pin's
arrival plus the view's mean). The skew check and the clock-slew check were
not run, because they need the slice's own sign-off run, which this build
folder does not hold.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - worst tree pin
     - worst trunk pin
     - register spread
     - top to slice
   * - release 1.1
     - stock tree, upsized and evened at global route
     - 78.2 ps
     - 78.2 ps
     - 88.9 ps
     - 70.7 ps
   * - attempt 1
     - trunk at 90 um spacing, one tree pass over taps, gates and ``pclk``
     - 89.3 ps
     - not extracted
     - 95.6 ps
     - 115.9 ps
   * - attempt 2
     - gated subtrees first, 50 um bound, 110 um spacing, upsizing kept
     - 76.6 ps
     - 76.6 ps
     - 120.0 ps
     - 85.5 ps
   * - attempt 3 (committed)
     - 80 um spacing, branch heads at the split, taps padded at global route
       in place of upsizing
     - 87.5 ps
     - 42.3 ps
     - 50.2 ps
     - 70.8 ps
   * - second placement
     - attempt 3 with ``place_density`` 0.65 in place of 0.60
     - 68.5 ps
     - 40.3 ps
     - 75.0 ps
     - 77.0 ps

In attempt 1 the tree builder built the 50 gated subtrees with latencies of
75 to 220 ps and did not balance them against the taps' trees. Sign-off's parasitics check
found no parasitics on the 19 trunk nets, whose names equalled their
buffers' instance names, so its trunk slews stand for nothing. The buffers
and nets now have different names (``clkbuf_trunk_*``, ``clock_trunk_*``).
In attempt 2 the 93.5 um west branch segments read 56.3 and 76.6 ps, and the
split net, which drove three branches one segment away each, read 59.3 ps.
Two tree buffers of tap 2, upsized at global route, set its earliest
registers 33 ps ahead of the rest on the routed estimates. Attempt 4 brought upsizing back at a 60 ps aim on
the routed estimates. It upsized one buffer of tap 2, which then took two
pads and ended 13 ps after the other taps on the routed estimates, so it was
not extracted.

Trunk
-----

.. list-table::
   :header-rows: 1

   * - segment
     - derived slew
     - main, flow's own
     - main, sign-off
     - second placement, sign-off
   * - pin to spine, 77.4 um (``clkbuf_trunk_down_1``, ``_2``)
     - 46.9 ps
     - 26.3, 28.4 ps
     - 31.4, 31.3 ps
     - 31.3, 32.2 ps
   * - spine, 69.2 um (``clkbuf_trunk_spine_1`` to ``_4``)
     - 40.7 ps
     - 25.4 to 28.6 ps
     - 27.0 to 31.0 ps
     - 27.7 to 30.3 ps
   * - west branch, 62.4 um
     - 36.4 ps
     - 23.9, 30.3, 41.9 ps
     - 26.2, 32.7, 42.3 ps
     - 26.1, 33.0, 40.3 ps
   * - middle branch, 62.4 um back and forth
     - 36.4 ps
     - 23.7, 26.1, 26.2 ps
     - 25.6, 27.4, 26.8 ps
     - 24.2, 26.5, 23.5 ps
   * - east branch, 62.4 um
     - 36.4 ps
     - 25.8, 24.6, 24.8 ps
     - 26.2, 26.1, 26.4 ps
     - 24.3, 23.4, 24.1 ps

On these short segments sign-off's extraction reads only 0.4 to 5 ps above
the flow's own (``make top-final-report``), against the 14 ps measured on
release 1.1's 245.8 um net. The derivation takes the coupling to switching buses on both sides, which
only the west branch meets in full, beside the ingress buses. The trunk is
therefore 27 ps or more inside the 70 ps target everywhere.

.. list-table::
   :header-rows: 1

   * - tap input arrival
     - derived
     - main SS
     - main FF
     - second SS
     - second FF
   * - tap 0 (west)
     - 429 / 317 ps
     - 432.5 ps
     - 294.8 ps
     - 460.4 ps (one pad)
     - 310.9 ps
   * - tap 1 (middle)
     - 429 / 317 ps
     - 418.3 ps
     - 283.7 ps
     - 415.2 ps
     - 281.7 ps
   * - tap 2 (east)
     - 429 / 317 ps
     - 445.1 ps (one pad, 416.7 ps before it)
     - 299.2 ps
     - 492.7 ps (three pads)
     - 326.4 ps

Without pads the three taps lie within 15 ps of each other and of the
derived 429 ps at SS. The west tap is the latest, by the coupling above.

Leaf trees and registers
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - second placement
   * - registers of tap 0 / 1 / 2, SS
     - 821.9 to 857.6 / 826.0 to 870.1 / 847.1 to 872.0 ps
     - 878.3 to 910.6 / 835.7 to 893.4 / 862.9 to 892.7 ps
   * - top registers, SS (target 50 ps)
     - 821.9 to 872.0 ps, 50.2 ps
     - 835.7 to 910.6 ps, 75.0 ps
   * - top registers, FF
     - 522.7 to 575.6 ps, 53.0 ps
     - 526.0 to 592.9 ps, 66.9 ps
   * - slice registers, SS
     - 801.2 to 821.0 ps
     - 833.6 to 861.4 ps
   * - top to slice, SS / FF (target 100 ps)
     - 70.8 / 61.1 ps
     - 77.0 / 62.2 ps
   * - worst tree pin, gated subtrees included
     - 87.5 ps, ``clkbuf_leaf_15__16882_/A``
     - 68.5 ps, ``clkbuf_0__16880_/A``
   * - worst pin of the ungated core tree
     - 62.4 ps
     - 55.6 ps
   * - worst pin of the APB tree
     - 36.7 ps
     - 31.2 ps
   * - setup / hold slack, every mode and corner (sign-off)
     - +33.6 / +14.2 ps
     - +9.7 / +12.7 ps
   * - hold buffers, share of cell area (under 10%)
     - 12.5%
     - 12.2%
   * - hold buffers placed at placement / global route / routed
     - 6,795 / 10,132 / 1,674
     - 7,968 / 7,860 / 2,299

Misses and causes
-----------------

The main placement misses two of the three targets, and the second
placement one:

- Worst tree pin, main, 87.5 ps. The leaf net from
  ``clkbuf_4_2__f__16882_`` to ``clkbuf_leaf_15__16882_``, behind the gate
  of ingress 0 entry 9, spans 26.4 um but was routed over 114.8 um round the
  crowded west port region. The 50 um bound holds the placed distance, not
  the routed length. The next worst pin reads 65.7 ps.
- Register spread, 50.2 ps on the main placement and 75.0 ps on the second.
  Within one tap the registers spread over 25 to 58 ps after routing,
  against 27 and 36 ps for all three taps on the tree stage's estimates.
  The pads even out the taps' means only to within half a pad (14 ps) on
  the routed estimates, and sign-off's extraction moves the taps against
  each other by up to 16 ps more. The second placement's tap 0 ended 29 ps after tap 1.
- Hold buffers, 12.5% of the top's cell area against 8.6% in release 1.1,
  over the specification's 10%. The trunk puts about 420 ps ahead of the
  leaf trees, and the registers arrive 822 to 872 ps after the pin against
  623 to 712 ps in release 1.1. A hold path between two taps shares only the
  trunk up to the split (277 ps), so the 5% derates act on about 570 ps of
  clock on each side. The hold repair on placement estimates alone placed
  6,795 buffers, against 3,501 in release 1.1.

The main layout passed sign-off's electrical check. The second placement
failed it on four data pins at SS (``g_ingress[2].u_ingress.g_entry[5].data_q[231]$_DFF_P_/SI``
128.7 ps against 120 ps). The top-to-slice distance met its target in every
build of this record from attempt 2 on.

What was not run: the flat-timing skew check and the clock-slew check in
both modes at TT and FF (both need the slice's sign-off run), sign-off's
DRC, LVS and the remaining checks. The flow's own final report was run on
the main layout only. Its extraction reads the top's registers over 49.6 ps and 71.4 ps
between top and slice, and setup +36.9 ps and hold +30.0 ps in its final
report.

Register taps and the decision
------------------------------

The four attempts above ran the hold repair of release 1.1 (on placement
and global-route estimates and again once routed). Three more builds ran
the routed-only hold repair of release 1.2 (plan, section Hold repair) on
release 1.2's slice, all on the main placement. They were read on the
flow's own extraction (``make top-final-report``), not on sign-off's.

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers (share of cell area)
     - setup / hold at SS, hold at FF
     - registers at SS
     - top to slice at SS, global route
   * - attempt 3 as committed, every sink on the tap
     - 14,701 (10.0%)
     - +20.2 / +22.4, +10.9 ps
     - 855.0 to 912.3 ps
     - 67.0 ps
   * - 5, slices on the tap, registers behind a padded register tap
     - 11,806 (8.0%)
     - +66.6 / +18.9, +2.8 ps
     - 807.9 to 874.2 ps
     - 30.3 ps
   * - 6, as 5 with the taps' trees evened out by skew at global route
     - 12,589 (8.5%)
     - +57.2 / +21.1, +5.4 ps
     - 809.3 to 869.4 ps
     - 69.2 ps
   * - the stock tree of release 1.1, same hold repair
     - 2,983 (2.3%)
     - +45.0 / +4.1, +3.1 ps
     - 633.7 to 716.9 ps
     - 41.3 ps

A build between 3 and 5 padded only the register taps and left the middle
column's slices 125 ps before the top's registers at global route. It held
5,404 hold buffers, but setup ended at -6.5 ps and hold at FF at -9.8 ps,
so it is no candidate.

Before the routed hold repair of build 3, 370 of the 400 worst hold
endpoints at FF were the data inputs of the ingress entries, fed straight
from the ``ing*_data`` ports. The port budgets count from the registers'
mean clock arrival (501.7 ps at FF in that build), and the entries' gated
subtrees in the west port region arrived at up to 589.1 ps, with the late
derate acting on the whole insertion delay. The register taps shortened
the unshared part of the registers' clock paths, but the entries stayed
late, and the trunk's 420 ps ahead of the leaf trees made every derate
larger than on the stock tree.

All four builds of this table ran the routed repair before three
corrections (runs record Hold repair on the routed layout): a margin of 6 ps
in place of 3, exact extraction of every net, and the port budgets read on
the extracted wires. With them the stock tree took 9,606 hold buffers
(6.8%). The trunk was not built again with them, so its figures here are
comparable only with the stock tree's 2.3%.

The stock tree took a quarter of the trunk's hold buffers on the same hold
repair, so it stays for release 1.2 (``clock_distribution stock`` in
``flow/top_route_settings.tcl``), and the trunk stays a setting. The
section's targets (70 ps at every tree pin, 50 ps of register spread, both
on two placements) stand open with the figures of this record and of the
release 1.2 record.
