Slice B0
========

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data-net
transition limit from 120 to 90 ps. The slice's ECO starts from A0's routed
database (``build/seq_slice/11_final.odb``) and runs the three rounds of
``flow/eco.mk``. Each round extracts the routed wires, repairs slew and hold
on the B0 constraints, legalizes the new and resized cells with every other
cell locked, and routes the nets that changed again.

The slice needed little. A0's layout repaired data nets to 90 ps on estimates
and hold 17 ps past its 5 ps uncertainty, so B0's 10 ps was already met at
10.4 ps at FF. The first round found 8 data nets over the 85 ps repair target
on the flow's extraction, 3 of them over 90 ps. Six got a stronger driver
and two, whose drivers had no larger size (``NAND2x2``, ``AO32x2``), a
repeater halfway to their loads. The second and third rounds found nothing
to do. No hold buffer was added, so the insert-and-head-release loop kept
its setup slack of 117.3 ps over all 2,112 register pins of the release
unit, before and after.

Before and after
----------------

Figures from the flow's final report at each corner, on the flow's own
extraction and the B0 constraints, in the working build of commit
``736dd7a``. The clean rebuild (``signoff_clean_2``) reproduced the
databases byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 database on B0 constraints
     - B0
   * - data nets over 90 ps, SS / FF
     - 3 / 0
     - 0 / 0
   * - hold endpoints under 10 ps, SS / FF
     - 0 / 0
     - 0 / 0
   * - setup slack, SS / FF
     - +117.3 / +382.9 ps
     - +117.3 / +383.5 ps
   * - hold slack, SS / FF
     - +22.5 / +10.4 ps
     - +22.5 / +10.4 ps
   * - loop setup slack (release unit's registers)
     - +117.3 ps
     - +117.3 ps
   * - cells added, resized, moved (cap 2,030)
     -
     - 2, 6, 1 (9, 0.4% of the cap)
   * - hold buffers, share of cell area
     - 8.7%
     - 8.7%
   * - SLVT share of cells
     - 1.3%
     - 1.3%

The one moved cell is a resized driver that the legalizer shifted to fit its
larger size. Of A0's 282,483 fillers, 14 gave way to the changed cells and 7
new ones fill what was left.

Checks
------

- Equivalence: the B0 final netlist is equal to A0's, register by register,
  with every input free, scan included (``make slice-b0-equiv``, 1.2 s).
  The recipe was seen to fail once, on a copy of the B0 netlist with one
  ``NAND2x2`` changed to an ``AND2x2`` (exit 1, with the changed net named).
- Sign-off: ``signoff/seq_slice_b0.toml`` with the B0 constraints,
  ``[frozen]`` on A0's final DEF (logic, clock tree, pins, pin order and
  outline kept) and the change cap as the goal ``eco_cells_changed``. In the
  clean rebuild (``signoff_clean_2``)::

     SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  with setup +124.4 ps at SS, hold +22.0 ps at SS and +10.5 ps at FF over
  10 ps of uncertainty, 0.62% of IR drop, and 9 changed cells, 30 nets
  routed again.
- The own slew check (``make own-slew-slice-b0``) holds data pins to 90 ps
  and clock pins to 120 ps in both modes at SS, TT and FF, and passes. On a
  trial run's parasitics the worst data pin read 85.1 ps and the worst clock
  pin 89.8 ps at SS.
- Flat timing of the B0 top with the B0 slices, at 10 ps of hold
  uncertainty, read +4.7 ps of hold at FF over the whole hierarchy.

Not done
--------

The slice's hold is judged alone at 10.4 ps at FF and, across the hierarchy,
by the flat timing of the top with the B0 slices. No slice hold buffer was
added for the 4 to 6 ps by which hold inside a block reads worse in flat
timing, because the flat check is the judge of that margin.
