Release 1.3
===========

Release 1.3 is commit ``e731147``, tagged ``v1.3``. It adds spare cells to
A0 of both levels and the read-only register ``REVISION`` with its tie-cell
pairs, mends two faults of the RTL (a message at the window's far edge
dropped as a duplicate, and an APB write performed after a power-up that
nobody issued), and makes A1, a metal-only revision of the top that refuses
register writes with bits set above their field. B0 is the hold and slew
ECO on the new A0.

The clean rebuild is ``signoff_clean_8`` (runs record Clean rebuild of
release 1.3 with the RTL mends), one ``make signoff`` in a fresh clone with
an empty build folder, which ended ``36 passed, 0 failed``. Every final
database, DEF file and netlist of A0, B0 and A1 equals the working build's
byte for byte. The first candidate of release 1.3, ``d33efef``
(``signoff_clean_7``), was not released, because the two faults were found
in its RTL.

Release runs
------------

``make signoff-release CHECK_THREADS=12 TOOL_THREADS=12`` ran in the clean
clone from 12:32 to 15:21 (169 minutes), on the databases and recorded
figures of ``signoff_clean_8``, one configuration after another. CI shared
the machine for its first 16 minutes::

   SIGNOFF PASS seq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS seq_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS seq_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
   5 passed, 0 failed

So release 1.3 is signed off under the release bars at both levels, for
A0 and B0, and for A1 of the top.

Figures
-------

The release's figures stand in the README's targets table and in the runs
record Clean rebuild of release 1.3 with the RTL mends, with the table
against the first candidate. Release 1.2's figures stand in the runs record
Clean rebuild of release 1.3. Three of release 1.2's own aims are missed
and stand in ``signoff/pending``: the top's hold buffers (5.2% of cell area
against 5%), its worst clock-tree pin (79.9 ps against 70 ps) and its
registers' spread (101.5 ps against 50 ps). The sign-off command does not
judge them, and the project's limits (10% of cell area, 80 ps, 100 ps top
to slice) are met.
