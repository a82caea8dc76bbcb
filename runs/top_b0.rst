Top B0
======

The top's ECO starts from A0's routed database (``build/seq_top/11_final.odb``)
and is timed on the B0 slice's views, written from the B0 slice one corner a
session. It runs the three rounds of ``flow/eco.mk``, each on what the
routing of the round before left.

Slew
----

On the B0 constraints the A0 top had 99 data nets over 90 ps at SS on the
flow's extraction (3 at FF), and 178 over the 85 ps repair target. Almost all
of them are one class: fan-out-of-one nets, 50 to 70 um long, between the
repeaters that A0's repair put on the spine buses (``BUFx3`` to ``BUFx10``).
A0 repaired them to 90 ps on placement estimates, and the routed wires came
out slower. Their cause is a driver too weak for the wire it was left with,
so the first fix is a stronger driver, and a repeater halfway along the wire
where no size is enough.

A resized driver changes its pins, so its nets are routed again, and the new
route is not the old one. Of the 150 nets whose driver the first round
resized, 21 were over 85 ps again once routed, and in an earlier trial of the
same round such nets came out up to 16 ps slower than their repair had
measured on the old wire. Each later round therefore gives a repeater, not another
size, to a net whose driver an earlier round resized, and the last round adds
repeaters only, since no round follows it. A trial that instead resized only
where the old wire reached 72 ps put 118 repeaters into the spine in one
round, and the router stopped at 767 violations where the spine had more nets
than tracks, so that rule was dropped.

.. list-table::
   :header-rows: 1

   * - round
     - nets over 85 ps at its start
     - drivers resized
     - repeaters
     - hold buffers
     - nets routed again
     - router violations
   * - 1
     - 178
     - 150
     - 29
     - 9
     - 362
     - 0
   * - 2
     - 38
     - 17
     - 21
     - 0
     - 78
     - 0
   * - 3
     - 6
     - 0
     - 6
     - 0
     - 12
     - 0

The clock tree keeps A0's cells, places and wires. One of its pins passes
90 ps in sign-off: the input of ``clkbuf_2_0__f__16902_``, at the far end of
a 130 um M6 trunk behind the egress head gate ``g_egress[1].u_merge.u_head_gate``,
reads 100.9 ps at SS in sign-off, within the 120 ps that A0 built the tree
for. The specification limits data nets to 90 ps in B0, and the B0
constraints set that limit on the clocks' data paths (design review R27).
Sign-off's timer applies it to the clock network too, and reports the pin as
a clock pin while it does, so the item stands in ``signoff/pending`` as a
tool item, and the own slew check stands in (``make own-slew-top-b0``). A
trial routed the trunk again at double width and spacing: the router left it
in tapered pieces on M2 to M7, and the pin read 126 ps, so the trunk keeps
A0's wire.

Hold
----

With 10 ps of uncertainty the A0 top read -0.2 ps at FF in the first round,
on the ingress links' inputs into their entry registers
(``ing0_data[91]`` into ``g_ingress[0].u_ingress.g_entry[0].data_q[91]``).
The repair finds each endpoint under 4 ps, walks its shortest path and puts
one ``BUFx2`` in front of the pin on that path with the most setup slack, so
that no pin that a setup-critical path also uses is slowed. All nine buffers
went in front of the entry registers' own data pins, with 360 to 373 ps of
setup slack there. None of the nine endpoints shares a register with the
slices' insert-and-head-release loop, which lies inside the slices, where no
hold buffer was needed (``slice_b0``). Hold on the scan paths was met in
both modes without a buffer.

Before and after
----------------

Figures from the flow's final report at each corner, on the flow's own
extraction and the B0 constraints, in the working build of commit
``736dd7a``. The clean rebuild (``signoff_clean_2``) reproduced the databases
byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 database on B0 constraints
     - B0
   * - data nets over 90 ps, SS / FF
     - 99 / 3
     - 0 / 0
   * - hold endpoints under 10 ps, SS / FF
     - 2 / 224
     - 2 / 232
   * - setup slack, SS / FF
     - +72.1 / +266.7 ps
     - +71.2 / +265.8 ps
   * - hold slack, SS / FF
     - +4.6 / +0.3 ps
     - +4.4 / +4.3 ps
   * - cells added, resized, moved (cap 3,451)
     -
     - 65, 167, 76 (308, 8.9% of the cap)
   * - hold buffers, share of cell area
     - 3.8%
     - 3.8% (9 added)
   * - SLVT share of cells
     - 6.5%
     - 6.4%
   * - top-to-slice skew, SS
     - 51.0 ps
     - 51.8 ps

The hold count under 10 ps now includes the 10 ps uncertainty, so it counts
endpoints with less than 10 ps in hand beyond B0's margin. The repair aims at
4 ps, and the count at FF rose by 8 as the resized drivers sped some short
paths up. Every moved cell is a resized driver that the legalizer shifted to
fit its larger size. Of A0's fillers, 614 gave way to changed cells over the
three rounds.

Checks
------

- Equivalence: the B0 final netlist is equal to A0's, register by register,
  with every input free and the slices as boxes compared at their pins
  (``make top-b0-equiv``, 2.4 s).
- Sign-off: ``signoff/seq_top_b0.toml`` with the B0 constraints, the B0
  slice's views, ``report`` on the B0 slice's own run, ``[frozen]`` on A0's
  final DEF and the change cap as the goal ``eco_cells_changed``. In the
  clean rebuild (``signoff_clean_2``)::

     SIGNOFF OPEN seq_top_b0 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

  with setup +71.9 ps at SS, hold +7.6 ps at SS and +3.6 ps at FF over
  10 ps of uncertainty, 1.77% of IR drop, 51.4 ps of clock skew, DRC and LVS
  passing, and 308 changed cells. The router routed 3,130 nets again, the
  changed ones and neighbours that it moved. The open item is the clock pin
  above.
- Flat timing of the B0 top with the B0 slices, at 10 ps of hold uncertainty:
  setup +82.9 ps at SS, hold +7.4 ps at SS and +4.7 ps at FF, the worst on
  an ingress entry register's input path. Skew 24.0 ps within a slice and 51.1 ps
  top to slice.
- The own slew check passes at both modes and all three corners. It was seen
  to fail on A0's top, where 35 data pins read over 90 ps at SS.

Not done
--------

The round count is fixed at three, where the top's slow nets ran out. A
change that leaves slow nets after the third round fails no stage: the
final report counts them and sign-off's electrical check judges them.
