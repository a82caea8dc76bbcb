Top route and first whole sign-off
==================================

The top was taken from its placed database to a routed database and a GDS
on views of the routed slice, and the sign-off command was run on it whole.
The route is far from clean. The spine has more horizontal wires than
tracks, so detailed routing stopped near 39,000 violations, and setup misses
by 469 ps at SS on the ingress clock gates and the reset bound. This record
gives the figures of each stage, the causes as far as they are understood,
and the sign-off result.

Slice views
-----------

The abstract and the Liberty views at SS, TT and FF now come from the routed
slice (``11_final``), timed on its extracted wires with its built tree, one
corner a session and without the driving cell. Each view's session also
writes the slice's own mean register clock arrival, which the top's tree
report uses:

.. list-table::
   :header-rows: 1

   * - corner
     - slice register clock arrival
     - mean
   * - SS
     - 217.6 to 241.6 ps
     - 229.1 ps
   * - TT
     - 161.3 to 179.5 ps
     - 170.2 ps
   * - FF
     - 126.3 to 144.9 ps
     - 136.2 ps

The views changed the top's timing, so synthesis and placement were run
again on them (``6_place``): setup WNS +61.9 ps, TNS 0, hold +3.6 ps under
ideal clocks, 60,929 cells, no net over 90 ps and 620 hold endpoints under
10 ps.

Clock tree
----------

The slices' clock pins stay on the tree, which reads each slice's insertion
delay from its view and feeds the slice early by that much. The tree of
``core_clk`` has 14,804 sinks and 1,997 buffers, 6 to 13 levels deep. Offered
BUFx16f and BUFx24 for the trunk across the 540 um spine, the registers'
mean arrival at SS fell from 678 to 645 ps. Built without the slices'
insertion delays, the tree was no shorter (395 to 758 ps)
and left the slices' registers 234 ps from the farthest top register, so the
balanced tree was kept. At the tree, on estimated wires::

   ss: top registers 628.7 to 654.7 ps, mean 644.6 ps
     g_slice[5].u_slice registers at 609.7 ps, -34.9 ps from the top's mean, 44.9 ps from the farthest top register

The chains had been stitched by place after global placement, so neighbours
in a chain sat on different branches of the tree. Their scan inputs took
13,500 hold buffers at 8_repair, and hold repair stopped at its buffer limit
with misses left. The CTS stage now restitches each top segment by leaf,
keeping each chain's flops and length, which brought the hold buffers down
to 5,463 and let hold repair finish.

Congestion
----------

With a quarter of each layer held back, as in the slice, the global route
left 59,860 gcell edges over capacity. At 10% it left 20,308 on the first
route and 8,668 after the incremental route that follows repair, nearly all
horizontal and in the spine. Across 20 um cut lines the spine's M4 and M6
tracks are 84% and 89% used at most, while the M6 bands over the slice rows
carry at most 131 wires::

   x_um      spine_M4   spine_M6   south_M4   south_M6   north_M4   north_M6
   170.3     633/753    500/565    0/2605     77/1954    0/2605     106/1953
   overflow horizontal spine 6327

A placement density of 0.45 in place of 0.60 gave the same overflow (20,511
edges), so spreading the spine's cells does not help. The ingress broadcast
bus keeps to the spine because its repeaters stand there, where the plan
has it over the rows on the M6 bands (design review, R9). Until it moves
there, the spine carries both the broadcast and the egress buses.

Hold repair on the global-route estimates added 7,400 buffers, because the
clock took detours round the overflow. It is left out of that stage, and the
hold that the repair stage left is what the route keeps. Detailed routing
stalled near 40,000 violations after ten passes, so it is capped at 15.

Stages
------

Slacks are the worst over SS and FF until ``11_final``, which is timed one
corner a session on extracted wires. The extraction refuses a layout with
shorts, so the final figures are from an extraction that keeps them (10,170
faults) and are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - note
   * - 6_place
     - +61.9 ps
     - 0
     - +3.6 ps
     - ideal clocks
   * - 8_repair, before
     - -522.1 ps
     - -14,983 ps
     - -91.5 ps
     - constraints read again on estimated wires
   * - 8_repair, after
     - -185.2 ps
     - -5,012 ps
     - +9.7 ps
     - 5,463 hold buffers, 995 port buffers
   * - 9_global_route
     - -584.9 ps
     - -134,874 ps
     - -29.1 ps
     - 8,668 gcell edges over capacity, registers 736 to 840 ps
   * - 10_route
     -
     -
     -
     - 38,992 router violations after 15 passes
   * - 11_final at SS
     - -469.2 ps
     - -76,293 ps
     - +1.2 ps
     -
   * - 11_final at FF
     - -54.5 ps
     - -160 ps
     - -15.0 ps
     - hold TNS -1,203 ps

Figures at the routed top (``11_final``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top register clock arrival
     - 649.6 to 759.6 ps
     - 427.9 to 502.3 ps
   * - skew between top and slice registers (target 100 ps)
     - 122.6 ps
     - 83.5 ps
   * - register clock slew
     - 58.6 ps
     - 33.1 ps
   * - data nets over 90 ps
     - 710
     - 62
   * - hold endpoints under 10 ps
     - 2
     - 610
   * - cells, SLVT share
     - 75,882, 16.5%
     -
   * - hold buffers, share of cell area
     - 5,654, 3.9%
     -
   * - router violations
     - 38,992
     -

The router's violations are mostly end-of-line keep-out (16,209), shorts
(10,275), end-of-line spacing (7,089) and cut spacing (2,835).

Failing paths
-------------

The worst setup paths at SS run from the ingress pins to the entries' clock
gates. The enable of each entry's gate is decoded from the arriving stream
number in the same cycle, and the gate has to be clocked about 220 ps ahead
of its 256 registers, which ideal clocks hid at placement::

   530.0 1303.4 v input external delay
     9.4 1312.8 v ing0_data[38] (in)
   ...
   -469.2   slack (VIOLATED)  g_ingress[0].u_ingress.g_entry[0].u_gate.u_cell

No layout setting closes that. The input needs a register ahead of the
decode, as the plan's latency table has it (cycle 1, ingress input
register), or the decode must leave the gate's enable.

The reset bound of one core period is missed by up to 188 ps at SS, from
``rst_n`` to ``slice_rst_n`` and ``u_dispatch.ins_valid``. The input delay
of ``rst_n`` is set against the reference register's clock, so the path
starts at that register's arrival (about 650 ps) and ``-ignore_clock_latency``
does not take it back, which leaves about 500 ps for a net that crosses the
die. The constraint, not the layout, has to change.

Hold at FF misses by up to 19 ps on scan inputs between the egress modules,
where the routed tree left 92 ps between neighbouring flops on different
branches, far more than on the estimated wires.

Sign-off
--------

``signoff run signoff/seq_top.toml -j 6 --out build/signoff/seq_top`` was run
whole on this database, after the slice's own run had ended. Lock, size,
placement, design, equivalence, bench, RTL comparison, coverage, grid,
macros, corners, power, exceptions, clocks, constraints, SDC, mutants,
levels and goals passed, in 50 minutes. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - structure
     - ``paddr[1:0]`` unread, ``scan_out[8]`` with two drivers
     - the first is specified and is now listed under ``[[allow]]``, the second
       is a tie and buffer that the chain stitch left on a net of the port's
       name, which a netlist read back joins to the port
   * - crossings
     - 14,582 crossings with no ``[[crossing]]`` entry
     - the configuration lists none yet
   * - gatesim
     - 0 of 22 runs
     - the RTL assertion ``head_ready_matches_bitmap`` in the slices fails
       from every start
   * - lvs
     - 1,781 shorts, 1 open
     - router violations
   * - parasitics
     - 1 net without parasitics
     - the open net ``net28273``
   * - electrical
     - 34 pins over 120 ps at SS, one port without a buffer
     - a 558 um net along the north margin (414 ps), a clock trunk net in the
       spine (172 ps), and the buffer of ``rtx_ready`` removed by timing repair
   * - slack
     - setup -480 ps (func, SS, 825 endpoints), hold -19 ps (FF, 104
       endpoints), setup -211 ps (shift, SS)
     - the ingress clock gates' enable, the egress scan inputs and the
       ``rst_n`` bound, as above
   * - ir
     - 4.63% on VDD, 5.85% on VSS (limit 2.25%)
     - each slice's 52 mA is drawn at one point, which drops 31 to 41 mV,
       and the top's own cells drop up to 20.8 mV (3.0%) in the middle of
       the spine, so the top's grid and bumps need to be denser
   * - routing
     - 39,298 rule markers, 1 open
     - the spine's overflow
   * - drc
     - 9 rules over stock blocks in 343 of 1,711 windows
     - V6 spacing (50,773 markers) in the core grid's stacked vias from M2 to
       M7, which have no cut pitch, and M4 spacing (5,124) where the router
       left violations
   * - record
     - no row in ``runs/signoff.csv``
     - the run was made without ``--record``

The levels and goals checks passed (ingress throughput 2.551 Gmsg/s, latency
10 cycles), and the verdict was::

   SIGNOFF FAIL seq_top (not signed off): 19 passed; failed: gatesim, structure, crossings, routing, ir, drc, lvs, parasitics, slack, electrical, record

Sign-off's own timing agrees with the flow's report within 11 ps at SS
(-480 against -469 ps) and 4 ps at FF hold (-19 against -15 ps).

After the routed tree, the slices' registers stand up to 122.6 ps from the
farthest top register at SS, over the 100 ps target, while they were 44.9 ps
from it on estimated wires.

Not run or unchecked
--------------------

Flat timing across the slices is the project's own check and is not repeated
here, and the B0 count of slow nets covers the top's nets alone. The chain
stitch now removes the tie and buffer on ``scan_out[8]``. That was seen in a
scratch build of the stitch stage alone, where both cells and the net are gone
and chain 8 keeps its 78 flops, but the routed database and the sign-off run
above predate it. No second route with the broadcast bus over the slice rows
was tried.

The slice was routed again (slice_route_4, with a larger hold margin) after
the views were written, so the abstract and the timing views come from
slice_route_3 while the merged GDS is slice_route_4's. The pins and the
outline are the same, but the views must be written again before the next
top run.
