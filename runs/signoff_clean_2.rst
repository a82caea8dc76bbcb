Clean rebuild of A0 and B0
==========================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record`` was run once in a
fresh clone of commit ``736dd7a``, with ``build/`` pointing to an empty
folder. It rebuilt A0 of both levels from the RTL to GDS, ran the sign-off
command whole on the slice and then on the top, then the own checks; then
the B0 ECO of both levels with its equivalence proofs, the sign-off command
on the B0 slice and the B0 top, the own checks on B0, and the hand-off views
of both revisions. It took 132 minutes and ended::

   22 passed, 1 failed

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN seq_top_b0 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

The failed step is ``signoff-top-b0``, which passes only on SIGNOFF PASS. Its
one open item is the electrical check's slew at one pin of the frozen A0
clock tree, listed in ``signoff/pending`` as a tool item (runs record Top B0,
design review R27)::

   fail slew/func/SS: 1 pins over; worst clkbuf_2_0__f__16902_/A 0.1009 ns (at most 0.09)
   fail slew/func/TT: 1 pins over; worst clkbuf_2_0__f__16902_/A 0.09539 ns (at most 0.09)
   fail slew/func/FF: 1 pins over; worst clkbuf_2_0__f__16902_/A 0.09314 ns (at most 0.09)

and the same three lines in shift mode. No data pin is over 90 ps.

Every rebuilt database, DEF and final netlist of both revisions is byte for
byte the one in the working build, and A0's equal those of the first clean
rebuild (``signoff_clean_1``). The GDS files differ only in their date
records. ``record`` wrote the figures of all four configurations into
``runs/signoff.csv``: the B0 rows are new, and the A0 rows came out unchanged. The hand-off
manifests name commit ``736dd7a`` with one changed file, the record that
this run had just written.

A first attempt passed ``--record --release`` together, which the sign-off
command refuses ("CI and releases compare figures with the record; write it
in a run of your own"). That attempt stopped each sign-off step at once,
while its rebuild, the checks that need no sign-off run, and the hand-off
passed (13 steps in 11 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - slice A0
     - slice B0
     - top A0
     - top B0
   * - setup slack, func at SS
     - +124.4 ps
     - +124.4 ps
     - +74.0 ps
     - +71.9 ps
   * - hold slack at SS and FF (uncertainty)
     - +27.0 and +15.0 ps (5 ps)
     - +22.0 and +10.5 ps (10 ps)
     - +12.9 and +4.9 ps (5 ps)
     - +7.6 and +3.6 ps (10 ps)
   * - clock skew, port skew
     - 22.6 ps, 11.1 ps
     - 22.6 ps, 11.2 ps
     - 50.6 ps, 25.4 ps
     - 51.4 ps, 26.0 ps
   * - static IR drop (limit 0.75% and 2.25%)
     - 0.62%
     - 0.62%
     - 1.77%
     - 1.77%
   * - power at TT, workload
     - 36.7 mW
     - 36.7 mW
     - 255.5 mW
     - 255.5 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - placed cells
     - 40,601
     - 40,603
     - 69,028
     - 69,093
   * - cells added, resized, moved against A0 (cap)
     -
     - 2, 6, 1 (2,030)
     -
     - 65, 167, 76 (3,451)
   * - mutants (all, control)
     - 90%, 80%
     - 90%, 80%
     - 100%, 100%
     - 100%, 100%
   * - coverage (lines, branches)
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - throughput and latency
     - (tested at the top)
     - (tested at the top)
     - 2.551 Gmsg/s each way, 10 cycles
     - 2.551 Gmsg/s each way, 10 cycles

Own checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - B0
   * - scan shift, slice and top
     - 4 of 4 and 9 of 9 chains, longest 1,590 and 6,620 flops
     - the same
   * - four-state reset check of the RTL
     - 9 control outputs known in all 400 cycles after reset
     - B0 has A0's RTL, so this one run serves both
   * - flat timing across the hierarchy (setup at SS, hold at SS and FF)
     - +82.8 ps, +12.1 and +6.0 ps
     - +82.9 ps, +7.4 and +4.7 ps, at 10 ps of hold uncertainty
   * - skew within a slice, top to slice
     - 24.0 ps, 50.5 ps
     - 24.0 ps, 51.1 ps
   * - SLVT, hold buffers (slice, top)
     - 1.3% and 8.7%, 6.5% and 3.8%
     - 1.3% and 8.7%, 6.4% and 3.8%
   * - slew of data pins to 90 ps, clock pins to 120 ps, both modes, SS, TT
       and FF
     - (not a target of A0)
     - pass at both levels
   * - clock-path slew
     - not applicable: no SDC limits it
     - not applicable
   * - equivalence of each B0 netlist with A0's, register by register
     -
     - strict, both levels
   * - hand-off views, 22 of each revision
     - built, manifest written
     - built, manifest written

The share of changed cells is the sign-off goal ``eco_cells_changed`` of
each B0 configuration, and slew is judged by sign-off's electrical check at
every corner and mode, so the project adds no check of its own for either
beyond the slew check above, which stands in for the open tool item.

Not run or unchecked
--------------------

After the clean rebuild, ``signoff run --release`` ran in the same clone on
the two slice configurations, one at a time, each with the record just
written::

   SIGNOFF PASS seq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 14 and 12 minutes, and ``record`` compared every figure with the
rows above. The release runs of the two tops were not run. The release bars
allow nothing open, so the B0 top's run would fail on its tool item, and
release 1.0 waits.
The banks have only a typical Liberty view and no GDS, so every figure that
rests on their timing is an estimate, and DRC and LVS treat them as black
boxes. DRC ran on a drawn share of each die's windows, as sign-off notes.
The slice's own mutant draw leaves 3 of 30 and 4 of 20 survivors (the
write buffer's age order, the gap picker, the window's drop record, and the
gap timer's restart, stall and slot rotation), which the bench has not yet
answered with tests. They pass the bars, as they did in A0.
