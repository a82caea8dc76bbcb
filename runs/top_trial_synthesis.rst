Top trial synthesis
===================

The top was synthesized at the slow corner for each accepted value of
``STREAMS``, with the functional constraints, LVT and SLVT cells, every
register kept by name and polarity, and flops mapped only to cells that have
a scan twin, as the slice was. Each slice enters as one hardened block, timed
from the SS view of the placed slice. The count at 8 is the committed flow's.
The count at 16 is that of the first placed run, with the views of the
16-stream slice (runs record Top placement, first run at sixteen streams).
The count at 32 comes from a separate synthesis of the committed RTL with the
package set to 32, against the views of the placed 8-stream slice, whose
ports are the same at every value.

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - cells
     - registers
     - inverters
     - other cells
     - cell area without slices (um2)
     - estimated slack (ps)
   * - 8
     - 39,765
     - 14,880
     - 8,897
     - 15,982
     - 6,827
     - +13
   * - 16
     - 40,488
     - 14,880
     - not kept
     - not kept
     - not kept
     - not kept
   * - 32
     - 40,477
     - 14,880
     - 9,511
     - 16,080
     - 6,837
     - +2

Cells include the six slice instances, which the other columns leave out.
The slack is the synthesis estimate of the layout (wires, clock tree, port
buffers). By ideal clocks and fan-out wires before any repair, the worst path
at both 8 and 32 runs from the dispatcher's credit count
(``u_dispatch.credits[1]``) to an ingress buffer's write slot, at -96.6 ps
and -129.4 ps. The placed top at 8 meets setup with 41.4 ps to spare.

The top hardly changes with ``STREAMS``. Its storage (ingress buffers, bus
register, egress stages, holding registers and counters) does not depend on
it, and the 712 extra cells at 32 are mostly inverters. Every count is about
twice the top's estimate of 20,000 cells (design review, R11). The registers
alone come to 14,880, and because synthesis keeps every register's polarity
and each ASAP7 flop has only an inverted output, about one inverter a register
follows. Of the other cells, about 9,900 are wide AND-OR and OR-AND cells
(AO32, AO332, OA222, OA332), the form that the 256-bit data selects take.
``STREAMS`` = 8 was chosen on the slice's counts, which differ far more.

Placement at 8 brought the top to 60,534 cells, 20,703 of them buffers
(runs record Top placement at eight streams). A trace of each buffer tree
back to the cell or pin that drives it in the placed netlist gives the split
below. The figures are approximate, because a tree driven by logic is
classed by the registers up to three cells before it and by the pins that it
reaches.

.. list-table::
   :header-rows: 1

   * - path repeated
     - buffers
   * - ingress broadcast bus, from the bus register through the 3:1 selects
       to the slices' ``ins_data`` pins
     - about 5,400
   * - egress, from the slices' ``rel_data`` pins to the east pins
     - about 6,000
   * - retransmit requests, from the slices' ``rtq_data`` pins to the north
       pins
     - about 1,500
   * - ``scan_en`` tree
     - 707
   * - other paths of the top and the slices
     - about 4,750
   * - not traced
     - about 2,300

Against the estimates the block then stands as follows.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized at 8
     - placed at 8
   * - slice
     - 25,000
     - 26,620
     - 33,215
   * - top
     - 20,000 (14,500 before the design review)
     - 39,765
     - 60,534
   * - block, top and six slices
     - 165,000 (170,000 after the design review)
     - 199,485
     - 259,824

Not run: a new synthesis at 16, whose cell split and slack were not kept,
placement and equivalence of the 32-stream netlist, and equivalence of any of
the top's netlists. The slice views come from the placed, unrouted slice, so
every slack here is an estimate.
