Clean rebuild after release 1.0
===============================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record`` was run once in a
fresh clone of commit ``8794a5d``, with ``build/`` pointing to an empty
folder. That commit adds to release 1.0 the new cases of the gaps and
restart runs (runs record Slice survivors) and the content signatures of
every built file (runs record Content signatures). No design file,
constraint or layout script changed. The run took 114 minutes and
ended::

   22 passed, 1 failed

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN seq_top_b0 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

The failed step is again ``signoff-top-b0``, open only on the tool item in
``signoff/pending``, with the same figures as in release 1.0. Every own check
passed on both revisions, and the hand-off views of both revisions were
built, their manifests naming commit ``8794a5d`` with a clean tree.

Under the new make rules the empty build ran every stage once, in the same
order as before. The final databases, DEF files and netlists of A0 and B0 of
both levels are byte for byte those of release 1.0 (``signoff_clean_2``).
``record`` left ``runs/signoff.csv`` unchanged, since no recorded figure
moved.

.. list-table::
   :header-rows: 1

   * - figure
     - slice A0 and B0
     - top A0 and B0
   * - mutants, all logic
     - 29 of 30, 1 proved equivalent (27 of 30 in release 1.0)
     - 30 of 30, 1 proved equivalent
   * - mutants, control logic
     - 20 of 20 (16 of 20 in release 1.0)
     - 20 of 20
   * - coverage, lines and branches
     - 99.41%, 99.04%
     - 99.71%, 99.21%

The one survivor left in the slice's draw is the mutant of the write
buffer's eighth entry, which is never allocated (plan, section
Verification). Every other figure equals release 1.0's.

``make signoff-release CHECK_THREADS=12`` then ran the release bars on the
four configurations in the same clone, one after another, in 103 minutes.
It printed the same verdicts as release 1.0 and ended ``3 passed, 1 failed``,
failing on the B0 top's listed tool item as expected::

   SIGNOFF PASS seq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS seq_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL seq_top_b0 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults
