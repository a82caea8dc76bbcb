Spare cells and the trial A1
============================

Release 1.3 adds spare cells to A0 of both levels and maps A1's patch onto
them before A0's base layers are released. Every A0 below was built in the
working build with ``make top-views slice-final-report top-gds
top-final-report`` at 6 or 8 threads, and each trial A1 with ``make a1`` at
4 threads on the routed A0 of the row. Figures are the final reports' on
the flow's own extraction at SS, and the A1 figures are the patch stage's
reach check and the record of the patched nets (``make top-a1-record``).

Trial mappings
--------------

.. list-table::
   :header-rows: 1

   * - A0 spares (top)
     - trial A1
     - what followed
   * - 53 clusters, shared by the target units' register counts in 30 um
       bins (APB front end 2)
     - stopped in the patch stage: a NOR4 of the timeout test 31.6 um from
       its load, against its reach of 22.8 um
     - every target unit gets at least four clusters
   * - 57 clusters (APB front end 4)
     - routed with no violation, 55 nets rerouted, timing equal to A0's,
       two nets over 120 ps at SS: write data bit 27's complement, 93 um
       and 138 ps (46 um and 66 ps in A0, the branch to a NAND4 two bins
       away), and a NAND4 output routed 37.7 um at 121 ps
     - a cluster in every bin with eight or more target registers
   * - 80 clusters (bins added to the share by counts), 1.9% of cells at
       placement
     - stopped in the patch stage: a NAND4 output 41.9 um against its
       reach of 39.5 um
     - the bins come first and the share fills up behind them (52
       clusters), and the patch's mapping is reworked
   * - 52 clusters, before the top's hold margin and clock split below
     - routed with no violation after the mapping judged every net with
       1.5 times its estimated length against its driver's reach: 25
       spares, 60 nets rerouted, worst patched net 108.4 ps at SS
     - the release candidate's hold margins and clock split moved the
       placement
   * - 52 clusters, release candidate
     - stopped in the patch stage at a ratio of 1.030 (a NAND4 of the
       restart test 20 um from its NOR gate), because the search moved one
       gate at a time; with each group's OR gate and NOR gate moved
       together: 26 spares, 60 nets rerouted, no violation, worst touched
       net 77.7 ps at SS, timing equal to A0's
     - released to the clean rebuild

The share by register counts had put up to six clusters into the densest
bin of the register unit and none beside some of the APB holding
registers, whose scan flops drive about 27 um within the transition limit.
The rule now gives each bin with eight or more registers of one unit its
own cluster first.

Holding the clusters in place while the placement stage places the logic
again around them was tried on the slice and dropped: its setup slack at
SS fell from +212.0 to +98.5 ps and SLVT rose from 1.3% to 2.5% of cells,
against inserting the clusters after that placement and legalizing them
with the rest.

Spares against the top's other figures
--------------------------------------

The top's hold buffers and SLVT share move widely between builds whose
netlist or placement differ slightly. Two pairs of builds show how much:

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - hold buffers
     - SLVT
     - spread of register clocks at SS
   * - 53 clusters, decode nets kept by name
     - 74,690
     - 10,277
     - 7.4%
     - 114.0 ps
   * - the same without the three kept nets (other netlist)
     - 70,707
     - 6,997
     - 7.0%
     - 89.4 ps
   * - 80 clusters
     - 72,168
     - 8,350
     - 12.9%
     - 94.6 ps
   * - the same netlist and slice with no spare at the top
     - 67,172
     - 3,513
     - 9.2%
     - 77.3 ps

The synthesized top moves with every change of the slice's timing views,
which the slice's own spares change: its worst slack read -80 ps in
release 1.2 and -93 to -132 ps on these builds, always on the ingress
units' first-slot paths from the dispatcher's credits, which the change
does not touch. The layout's setup repair then uses more SLVT than in
release 1.2 (3.5% of cells), with or without spares.

B0 on the A0 with spares
------------------------

The first A0 of the final allocation, with the top's hold repaired 6 ps
past the uncertainty as in release 1.2, took 2,313 hold buffers, and its
B0 had to add 3,772 cells in its first round against a cap of 3,256 (5% of
A0's 65,125 cells), nearly all of them delays on the ingress entries' data
inputs for the ports' 22 ps target. A margin of 9 ps alone still left
3,078. With the 9 ps margin and 13 ps more on the paths from the input
ports, A0 took 3,109 hold buffers (2.3% of cell area) and B0 changed 889
cells of the top (567 hold buffers) and 13 of the slice.

On the release candidate the tie-high cell that A0 keeps beside
``REVISION`` bit 0 had no access point for the router under the register
unit's M2 and M3 wires, with every other net's wiring held, so A1 takes
bit 0 from a spare inverter whose input stays on its cluster's tie-low net.

Clock tree of the top
---------------------

The root net of one ingress gate's subtree, driven by the largest buffer
(BUFx24), read 87.4 ps at global route and 84.3 ps routed on the A0 with
spares, over the 80 ps clock-path limit, where no upsizing could help. The
global-route stage now puts a buffer halfway to the loads of such a net
that read over 70 ps. On the release candidate it split 4 nets, and the
worst tree pin read 70.3 ps at SS on the layout's own extraction (``make
tree-report``). A first try that split every such net over the upsizing
aim of 50 ps split 42, the trunk among them, and was stopped.

Spare check on bad inputs
-------------------------

``make own-spares`` and ``own-spares-a1`` (``checks/spare_cells.py``) were
run on scratch copies of final DEF files with one fault each, and each
failed:

- a spare input moved to another cluster's tie-low net;
- a revision tie cell moved 93 sites from its pair;
- on A1, an unlisted ``spare_10_nand2`` with its input on a write data net
  and its output driving a new net, which printed::

     FAIL  every unlisted input on its cluster's tie-low net ['spare_10_nand2/A on _01010_']
     FAIL  every unlisted output unconnected ['spare_10_nand2/Y drives a1_scratch_unlisted']
     SPARE CELLS FAIL: seq_top, 52 clusters, 780 spares (...), 25 used as listed and the rest placed, tied and unused, 2 missed

Its first run on a real database also found that the spare flops' clock
pins were not checked, because the check skipped clock-type pins, and the
check was mended before it landed.
