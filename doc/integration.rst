Artesian-SEQ integration notes
==============================

Artesian-SEQ is one hard macro, ``seq_top``, which you place once in the
processor between the feed-handler and NIC clusters and the strategy tiles.
It holds six hardened slices (``seq_slice``, instances ``g_slice[0].u_slice``
to ``g_slice[5].u_slice``), each with four ``fakeram7_64x256`` banks, and the
top's own logic in a horizontal spine between the two rows of slices. The
macro is 581.742 x 310.23 um. Ingress pins stand on the west edge, egress pins
on the east edge, and the retransmit, APB, clock, reset and test pins on the
north edge. The block routes on M2 to M7 and carries its supply straps on M7,
M8 and M9. What the ports do is specified in the interface specification, and
the plan derives the floorplan and clocking.

Views
-----

``make signoff-build`` rebuilds both levels of A0 from the RTL,
``make signoff-build-b0`` runs the B0 ECO on them, ``make signoff-build-a1``
makes the metal-only revision A1 of the top, and ``make handoff`` then
writes the views of each revision into
``build/handoff/<revision>/<level>/``, for the revisions ``a0`` and ``b0``
and the levels ``seq_top`` and ``seq_slice``, and for ``a1`` and the level
``seq_top``, each with a manifest of the files. A1's top uses A0's slice,
whose views stand in the ``a0`` folder, and A1's abstract is A0's.

.. list-table::
   :header-rows: 1

   * - view
     - files of each level
     - use at the processor
   * - layout
     - ``<level>.gds``
     - the top's GDS already contains the six slices
   * - abstract
     - ``<level>.lef``
     - place ``seq_top`` and connect its pins
   * - timing
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - time the processor against ``seq_top``
   * - netlist
     - ``<level>.v``
     - the top's netlist instances ``seq_slice``, whose netlist instances
       the banks
   * - parasitics
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - flat timing, with the slice's parasitics read once for each instance
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the block's own modes, with the port budgets below

The banks of the ASAP7 platform come without a layout. The GDS holds each
bank as an empty cell of its name, so the chip's GDS merge must supply it, and
DRC and LVS have treated the banks as black boxes.

Revisions
---------

Each revision's function is told by its ``REVISION`` register (0x018).

.. list-table::
   :header-rows: 1

   * - revision
     - function
     - ``REVISION``
     - views that differ from A0's
   * - A0
     - the interface specification's, with the register map's wide writes
       ignored above each field
     - 0
     -
   * - B0
     - A0's, for the lower-voltage bin
     - 0
     - every view of both levels, from the hold and slew ECO
   * - A1
     - A0's, with wide writes refused
     - 1
     - the top's GDS (M2 to M4 and V1 to V3), netlist, SPEF and timing
       views; the top's abstract, its constraints and every view of the
       slice are A0's

In A1, a write to ``RESTART`` with any of bits 31:8 set, or to
``GAP_TIMEOUT`` with any of bits 31:16 set, completes with ``pslverr`` high
and 0 on ``prdata`` and changes nothing: no stream restarts and every gap
timer keeps its timeout. In A0 and B0 the same writes complete without an
error and use only the field's own bits, so software that writes stream
0x106 restarts stream 6 and a timeout of 70,000 cycles becomes 4,464. Driver
software should read ``REVISION`` and, on 0, check the value before it
writes these two registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``clk``
     - the processor's core clock
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - the APB clock, asynchronous to ``core_clk``
     - 10 ns (100 MHz)
     - 10 ns

Each clock port is timed as driven by a BUFx4. Inside the block every path
between the two clocks passes a synchronizer or a request and acknowledge
handshake, so you need no timing relation between ``clk`` and ``pclk``.

Every port budget counts from the mean clock arrival at the top's registers of
its clock, not from the clock pin. Sign-off measured these arrivals on
release 1.3's A0 layout in its clean rebuild. B0 reads them within 0.6 ps
and A1 within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at SS
     - at TT
     - at FF
   * - ``core_clk``
     - 622.0 ps
     - 482.2 ps
     - 399.9 ps
   * - ``apb_clk``
     - 177.5 ps
     - 137.0 ps
     - 113.2 ps

Treat ``clk`` as a sink whose insertion delay is the ``core_clk`` arrival of
each corner, so that the block's registers are clocked with those of the
neighbouring tiles, and ``pclk`` likewise. The hand-off SDC of each mode
counts the budgets from one register near the mean and states that
register's arrival at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block, in and out
   * - ``ing*``
     - ``core_clk``
     - 530 ps
   * - ``egr*``
     - ``core_clk``
     - 470 ps
   * - ``rtx_*``
     - ``core_clk``
     - 590 ps
   * - APB3
     - ``apb_clk``
     - 4.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - ``core_clk``
     - 590 ps
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``apb_clk``
     - 4.0 ns
   * - every scan pin in ``shift``
     - its chain's clock
     - 3.0 ns

The minimum delay of every port is 0. Each input is timed as driven by a
BUFx4 at the pin, and each output as loaded with 4 fF. ``rst_n`` and
``presetn`` have no budget. Each is bounded to one core period (1.176 ns)
from the ideal edge of its own clock, with no hold check.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - logic leaves reset
   * - ``rst_n``
     - core, every slice and the top's core logic
     - 8 ``clk`` cycles, with ``clk`` running
     - 4 cycles after the first ``clk`` edge that samples it high
   * - ``presetn``
     - APB front end
     - 4 ``pclk`` cycles, with ``pclk`` running
     - 2 cycles after the first ``pclk`` edge that samples it high

Both resets may be asserted at any time. At power-up, assert ``presetn`` no
later than you release ``rst_n``. Each passes a two-flop synchronizer
in its own domain on both edges. In test mode (``test_mode`` high) the pins
bypass the synchronizers, so the core logic enters and leaves reset two
``clk`` cycles after the pin, and the APB logic at the pin. While the core is in reset, ``ingN_credit``,
``egrN_valid`` and ``rtx_valid`` stay low and the block loses every message
that it holds. A reset of one domain alone leaves the other running, as the
interface specification gives in its section Clocks, resets and reset
behaviour.

The ingress links need one rule from you. Connect the reset of each ingress
sender to ``rst_n``. While ``rst_n`` is low a sender must send nothing and
must clear its credit count, because the block empties its buffers and returns
the ten initial credits again after the reset. The first of those credit
pulses comes at least 8 cycles after the first ``clk`` edge that samples
``rst_n`` high, and the ten come in consecutive cycles. A sender that keeps
its credits across the block's reset can overflow its ten-entry buffer, and
the block never refuses a message.

Scan
----

Every flop is in a scan chain except the 10 synchronizer flops and the spare
flip-flops, 26 in each slice and 52 in the top's own logic. Chains never
cross a clock domain, so there are no lockup latches.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops
     - inverts
   * - 0 to 3
     - ``core_clk``
     - chain 0 to 3 of slices 0, 1 and 2, then 1,849 or 1,850 top flops
     - 6,412, 6,415, 6,413, 6,415
     - chains 1, 2 and 3
   * - 4 to 7
     - ``core_clk``
     - chain 0 to 3 of slices 3, 4 and 5, then 1,849 or 1,850 top flops
     - 6,412, 6,416, 6,412, 6,416
     - none
   * - 8
     - ``apb_clk``
     - the APB domain's flops
     - 78
     - no

Each slice chain holds 1,521 or 1,522 flops. ASAP7's scan flop has only an
inverted output, so every stage inverts. A chain inverts when its flops and
the inverters between them add up to an odd number, which the table gives
for the netlists of A0, B0 and A1 of this release. Your pattern generator
must trace the chains from the netlist that it tests.

Shift at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` both
high. ``scan_en`` is also the test enable of every clock gate. In functional
operation hold both low. The constraints time two modes, ``func`` and
``shift``, and no mode of its own times a capture cycle with ``test_mode``
high. No test patterns come with the block, and only shifting through every
chain was simulated.

Power
-----

The block's supply pins are its bumps. Each is a 16 um pad on an M9 strap, and
the drop analysis fed each pad at three points 6 um apart along the strap.
Place the chip's bumps on these pads, or repeat the drop analysis with yours.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - columns, x of the strap's centre
     - rows, y of the pad's centre
   * - VDD
     - 78
     - 16.340 um and every 46.764 um, 13 columns
     - 17.48 um and every 50 um, 6 rows
   * - VSS
     - 78
     - 10.497 um and every 46.764 um, 13 columns
     - 38.58 um and every 50 um, 6 rows

The specification's limit of 3% static drop per rail (21 mV at TT) is shared
between the levels, because their drops add. The block was analysed with ideal
supplies at the bumps, so the drop of the package and of the chip's grid down
to the bumps comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - share of the limit
     - measured
   * - each slice
     - 0.75% (5.25 mV)
     - 0.53% (3.71 mV)
   * - top
     - 2.25% (15.75 mV)
     - 1.78% (12.46 mV)

At the workload, with all three links at 2.55 Gmsg/s, the block draws
257.1 mW at TT. Each slice draws 36.9 mW, of which 29.8 mW is in its banks,
and the top's own cells draw 35.9 mW. The activity comes from a simulation
without cell delays, so glitch power is left out.

M6 over the slices
------------------

Inside the block, each slice keeps two bands of M6 free for the top, 8.09 to
28.70 um and 94.69 to 115.30 um from the edge of the slice that faces away
from the spine, 644 of its 1,928 tracks. The top may route horizontal M6
wires there and reach them on M7. It cannot place cells over a slice or in
the channels between slices, so a wire in a band crosses the whole slice
unbuffered. The routed A0 top uses 1.4% of the bands' track length.

The band reservation costs the block the 24 um by which the spine grew when
the ingress bus stayed in the spine, 13,961 um2 or 7.7% of the die, and costs
the slices nothing that was measured. It is the first candidate for area
recovery in a later derivative, as the plan explains in its section Reserved
M6 bands. The processor routes nothing over the block, whose abstract covers
M1 to M9.

Estimates
---------

The banks have only a typical timing view, which the slice's constraints
derate by 10% early and late. These figures rest on it and are estimates:

- every slack of a path through a bank, in the slice's sign-off and in the
  flat timing of the top;
- the slice's timing views, and through them every figure of the top that
  crosses a slice pin;
- the banks' power, taken from their view and the 5 mW of full load that the
  specification gives each, and through it the block's power and static
  drop.

The top was signed off on the slice's timing views. Flat timing of both
netlists with every instance's parasitics reads setup at SS 6.2 ps worse
than that (+51.7 ps against +57.9 ps), so the views are slightly
optimistic, and hold the same within 0.1 ps (+20.1 ps at SS and +10.2 ps at
FF, against +20.2 and +10.2 ps).

Changes in release 1.3
----------------------

Release 1.3 adds spare cells and the ``REVISION`` register to A0 of both
levels, mends two faults of the RTL, and makes A1 as a metal-only revision
of the top. The pins and their order, both outlines, the banks, the port
budgets' rules and the clock-path limit are those of release 1.2. What
changed for you:

- The top's register map has ``REVISION`` at 0x018, which reads 0 in A0
  and B0 and 1 in A1 (section Revisions). 0x018 was refused before.
- A message ``SLOTS`` ahead of a stream's head, judged in the cycle in which
  the head is released, is now accepted. Release 1.2 dropped it and counted
  it as a duplicate (interface specification, section Meeting cases inside
  a slice).
- The core now takes ``presetn`` through a synchronizer of its own and
  performs no APB request until the APB domain is out of reset, so every
  register holds its reset value after both resets from any power-up state
  in which ``presetn`` is asserted no later than ``rst_n`` is released. The
  top has 10 synchronizer flops, against 8.
- Both levels carry spare cells, named ``spare_<cluster>_<type>``: 390 in
  the slice and 780 at the top, with every input tied low and every output
  open. Their flip-flops are outside the scan chains, so the chains keep
  their lengths, but the placement, trees, chain order inside each level,
  routing and every view of A0 and B0 are new. Test patterns must be
  generated again from the new netlists.
- The slice's registers now sit 242.3 to 268.5 ps after its ``clk`` pin
  at SS (mean 256.5 ps, against 255.7 ps in release 1.2) and 137.1 to
  157.6 ps at FF (mean 150.6 ps, against 148.9 ps).
- The mean clock arrivals at the top's registers moved earlier: ``core_clk``
  by 41.4 ps at SS, 38.1 ps at TT and 35.5 ps at FF, and ``apb_clk`` by 19.1,
  15.7 and 13.6 ps (table in section Clocks), so the insertion delay that you
  give ``clk`` and ``pclk`` changes by as much.
- A1 differs from A0 in the top's metal layers M2 to M4 and vias V1 to V3
  only. Its abstract is A0's, and its slice is A0's slice.

Changes in release 1.2
----------------------

Release 1.2 recovers hold-buffer area and power at both levels. The pins and
their order, both outlines, the banks, the port budgets' rules and the
clock-path limit are those of release 1.1. What changed for you:

- The slice's RTL drops the write buffer's eighth entry, which was never
  used, so its netlist holds 6,086 registers after synthesis against 6,358
  (256 data flops, a clock gate and the entry's state fewer). Its function
  at the pins is unchanged. Its placement, tree, scan chain order, routing,
  GDS, netlist, SPEF, LEF and timing views are new. Its registers now sit
  244.2 to 270.3 ps after its ``clk`` pin at SS (mean 255.7 ps, against
  249.2 ps in release 1.1) and 137.8 to 157.3 ps at FF (mean 148.9 ps,
  against 145.3 ps).
- The scan chains of the slice keep their ports, each is 68 flops
  shorter, and their order inside the slice is new, so that flops on one leaf of the clock
  tree follow each other. Test patterns must be generated again from the
  new netlists.
- The top's placement, tree and routing are new, and with them its GDS,
  netlist, SPEF, LEF and timing views. The mean clock arrivals at its
  registers, from which every port budget counts, moved later: ``core_clk``
  by 11.0 ps at SS, 11.7 ps at TT and 11.5 ps at FF, and ``apb_clk`` by
  0.5, 0.8 and 0.9 ps (table in section Clocks), so the insertion delay
  that you give ``clk`` and ``pclk`` changes by as much. The top's clock
  tree is built as in release 1.1.
- B0 is the same ECO on the new A0 databases, with new views of both
  levels. The B0 top also repairs the paths from its input ports to a
  larger hold target, which puts 666 hold buffers on the ingress entries'
  data inputs, so that flat timing of the top with its slices keeps its
  hold at FF (plan, section B0 ECO).

Changes in release 1.1
----------------------

Release 1.1 rebuilds A0's clock trees at both levels, so that B0, which
freezes them, meets its 90 ps transition limit on every tree pin. The RTL,
the pins and their order, both outlines, the banks and the port budgets are
those of release 1.0. What changed for you:

- Both levels' constraints, and the hand-off SDC of each mode and revision,
  add ``set_max_transition -clock_path 80`` on every clock.
- The slice's tree, placement and routing are new, and with them its GDS,
  netlist, SPEF, LEF and timing views. Its registers now sit 232.2 to
  268.2 ps after its ``clk`` pin at SS (mean 249.2 ps, against 229.6 ps in
  release 1.0) and 132.2 to 156.2 ps at FF (mean 145.3 ps, against
  136.5 ps).
- The top's placement, tree and routing are new, and with them its GDS,
  netlist, SPEF, LEF and timing views. The mean ``core_clk`` arrival at its
  registers moved 59.1 ps later at SS and 45.7 ps later at FF, and the
  ``apb_clk`` arrival 23.7 ps and 18.2 ps later, so the insertion delay that
  you give ``clk`` and ``pclk`` changes by as much (table in section
  Clocks).
- B0 is the same ECO on the new A0 databases, with new views of both
  levels. The B0 top also repairs the paths from its input ports to a
  larger hold target, which puts 666 hold buffers on the ingress entries'
  data inputs, so that flat timing of the top with its slices keeps its
  hold at FF (plan, section B0 ECO).

Never mix the views of the two releases, or a release's A0 and B0 views.

A0, as signed off
-----------------

A0 passed sign-off at both levels from one clean rebuild in every release,
and the sign-off command's release bars in releases 1.0 to 1.2. The figures
below are release 1.3's. These limitations remain.

.. list-table::
   :header-rows: 1

   * - item
     - A0
   * - hold slack at FF
     - +10.2 ps at the top and +9.2 ps in the slice, over 5 ps of
       uncertainty (+10.2 ps in flat timing)
   * - setup slack at SS
     - +57.9 ps at the top and +152.3 ps in the slice (+51.7 ps in flat
       timing)
   * - skew between top and slice flops
     - 63.3 ps at SS against 100 ps in flat timing. Other placements of
       the same tree script gave up to 113.5 ps in release 1.1, so the
       figure belongs to this layout, whose tree is frozen
   * - clock tree transition
     - at most 79.9 ps at the top and 65.9 ps in the slice, at SS, against
       the constraints' 80 ps. The worst pin is the input of
       ``clkbuf_3_0__f__16866_`` in the tree behind the clock gate of
       ingress entry 8 of link 2
   * - banks
     - no layout and a typical-only timing view
   * - DRC
     - run on 378 of the top's 1,888 windows and 47 of the slice's 234, with
       the rules that stock blocks also break not judged
   * - LVS
     - metal and vias traced to the cells' pins, since the kit has no LVS
       deck, and the slices checked as their pins at the top
   * - parasitics
     - one set of extraction rules for the slow and the fast corner
   * - antennas
     - not checked, since the kit has no antenna rules
   * - clock domain crossings
     - checked by structure, with the handshakes' behaviour left to the
       testbench

B0
--

B0 is the hold and slew ECO on the routed A0 databases, for a lower-voltage
bin with an aging guard band. It raises the hold uncertainty to 10 ps and
lowers the limit on data-net transition to 90 ps. The clock tree, the banks,
the pins and both outlines stay as in A0, so B0 places exactly where A0 does
and keeps its abstract. At most 5% of the instances of a level may change,
setup stays met at 850 MHz, SLVT stays within 25% of the cells and hold
buffers under 10% of the cell area. Each B0 database is proved equivalent to
A0's netlist and signed off again under its own configuration. The runs
record Clean rebuild of release 1.3 with the RTL mends gives release
1.3's ECO, which has four rounds.

.. list-table::
   :header-rows: 1

   * - item
     - B0
   * - sign-off
     - both levels pass, from the same clean rebuild as A0, and so does the
       project's flat-timing check of B0
   * - hold slack at FF, 10 ps of uncertainty
     - +5.1 ps at the top and +7.4 ps in the slice (+5.1 ps in flat
       timing)
   * - setup slack at SS
     - +57.7 ps at the top and +152.6 ps in the slice
   * - data nets over 90 ps
     - none at any corner or mode
   * - clock tree
     - A0's cells, places and wires, at most 80 ps at SS, TT and FF. The
       sign-off command holds every pin of the propagated tree to the 90 ps that B0
       sets on data paths, and the project's check holds it to 80 ps
   * - changed cells
     - 110 in the slice (82 added, 25 resized, 3 moved) and 229 at the top
       (36 added, 133 resized, 60 moved), against caps of 1,772 and 3,519
   * - views
     - the same abstract and pins as A0, and new timing views of the slice,
       which the B0 top was built and signed off with

B0's timing views of the slice differ from A0's, because the ECO changed
drivers inside the slice. Use each revision's views with its own netlist and
SPEF, never A0's views with B0's layout.
