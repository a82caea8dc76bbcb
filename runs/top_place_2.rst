Top placement at eight streams
==============================

With ``STREAMS`` at 8 the slice shrank to 175.3 x 123.4 um, and the top's
die, derived from it, to 581.7 x 286.2 um (west port region 20.3 um, three
columns with channels of 11.8 um, east port region 12.0 um, and two rows
around a spine of 36.2 um with 1.6 um margins). The first placed run missed
setup and the slew limit. Four floorplan changes closed both. All figures
are at SS with ideal clocks and estimated wires, against slice views taken
from the placed, unrouted slice, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - slew violations (120 ps)
     - change before the run
   * - top_place_2
     - -87.8 ps
     - -4,193 ps
     - (not counted)
     - none, first run at eight streams
   * - top_place_3
     - +46.5 ps
     - 0
     - about 90
     - stream-number pins at the spine, scan segments end near their pins
   * - top_place_4
     - +41.4 ps
     - 0
     - 0
     - plain channels, north pins over the port regions, last slew repair

The stream number (bits 39:32) of every link feeds the dispatcher's slice
decode in the first cycle, with 611 ps after the 530 ps port budget. Its
pins stood among the data bits in the south half of the west edge::

   530.0  534.1 v ing2_data[39] (in)
   131.4  689.0 v rebuffer3244/Y (BUFx6f_ASAP7_75t_SL)
    99.3  788.3 v rebuffer3246/Y (BUFx3_ASAP7_75t_SL)
   ...
   -87.8  slack (VIOLATED)  g_ingress[2].u_ingress.slice_first[11]/D

The 24 stream-number pins now stand with the valid and credit pins at the
spine's height. The next worst path, from the last top flop of scan chain 3
to ``scan_out[3]`` (-41.5 ps, functional mode), ran 370 um from the west
port region, so each segment now ends on the side of its stripe nearer its
pin.

That run still broke the 120 ps slew limit on about 90 nets (up to 250 ps). The
placer had put repeaters high up in the channels, and the wire from each to
the next crossed a whole slice, where no buffer can stand. The channels'
row pieces are now dropped and placement is blocked over each row of slices
with its channels, so the channels hold wires only. That left 107 north
pins 125 um of bare wire from their last buffer (412 ps at ``rtx_data[25]``),
so the north pins moved from the channels to the north ends of the port
regions: retransmit and test over the west region, clocks, resets, APB and
chain 8 over the east region. One net of 121 ps that the timing repair's
rebuilt logic left is caught by a last slew repair.

Final run (top_place_4):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, registers, estimated slack
     - 39,765, 14,880, -96.6 ps (dispatcher credit to ``write_slot``)
   * - placed cells, buffers, SLVT share
     - 60,534, 20,703, 7.5%
   * - cell area, row utilization
     - 12,338 um2, 44.7% (west region 43.0%, spine 47.3%, east region 27.5%)
   * - setup WNS, TNS, hold WNS (no hold repair)
     - +41.4 ps, 0, +7.0 ps
   * - nets over 90 ps, hold endpoints under 10 ps
     - 12, 68
   * - scan chains
     - 8 core chains of 6,616 to 6,620 flops (0.06% apart), chain 8 of 78
   * - global route overflow
     - 9 gcell edges on M3 in the spine, none on M4 or M6
   * - spine use across cut lines
     - at most 85.0% of M4 and 87.4% of M6 tracks

The worst paths are the dispatcher's grant into the bus register (cycle 2),
about 30 cells each::

   41.4  u_dispatch.credits[5]      -> g_ingress[0].u_ingress.bus_data[54]
   51.2  u_dispatch.credits[13]     -> g_ingress[2].u_ingress.bus_data[84]

The 12 nets over 90 ps are the slices' own ``evt_retransmit`` and
``rel_data[76]`` outputs, 100 to 117 ps, which only a stronger driver inside
the slice can mend.

The ingress broadcast bus does not use the M6 bands over the slices as the
plan has it. Its repeaters stand in the spine, so its wires stay there, and
the bands carry at most 164 wires. The spine still shows no M4 or M6
overflow (design review, R9), but at 85% to 87% detailed routing will be
tight there.

The floorplan and scan check passes on this DEF and failed, as it must, on a
copy with slice 1 turned to N and one ingress pin moved to the north edge
(4 of its targets missed). ``signoff run signoff/seq_top.toml --early`` on
the placed DEF gives SIGNOFF PARTIAL (lock, placement, constrained,
exceptions and sdc pass). Its note says that without Liberty for
``seq_slice`` the paths through the slices were not judged.

In the runs table, the area of a top run includes the six slice outlines,
the hold figure is under ideal clocks, and the overflow counts gcell edges
of the global route.

Not run: clock tree, routing, hold repair, shift-mode and fast-corner timing,
static drop, equivalence of the top's netlist.
