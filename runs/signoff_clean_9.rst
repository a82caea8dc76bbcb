Clean rebuild with the APB completion bound in the bench
========================================================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record TOOL_THREADS=12`` was
run once, in a fresh clone of commit ``f5fb044`` with ``build/`` pointing to
an empty folder, from 17:29 to 19:50 (141 minutes), and ended ``36 passed,
0 failed``. The commit differs from release 1.3 (``e731147``) in the
testbench and the documents only: the bench holds APB accesses to the
completion bound and issues some back to back (runs record APB completion
bound in the testbench), and the interface specification and integration
notes state the order of the resets at power-up. ``make bench-random`` on
the working copy shared the machine for a few minutes at the start.

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-bench: 13 passed, 0 failed
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS seq_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-bench-a1: 13 passed, 0 failed
   TOP LAYOUT TARGETS PASS: SLVT 9.9% of cells, hold buffers 5.2% of cell area, 0 missed
   36 passed, 0 failed

Every own check printed the same verdict line as in ``signoff_clean_8``. The
sign-off command's bench, coverage, mutant and gate-level checks ran the new
bench on each level, and its ``apb`` run printed::

   apb: 60 back-to-back accesses held to the bound, pready in cycles 5 to 5, 60 in cycle 5
   run apb: 295 APB accesses held to the completion bound, pready in cycles 4 to 5, 1 exempt for a reset

Comparison with release 1.3
---------------------------

Every final database, DEF and netlist of A0, B0 and A1 at both levels equals
that of ``signoff_clean_8`` byte for byte. The five GDS files differ only in
the time stamps of their library and structure headers: with those records
blanked, each equals its counterpart. ``--record`` wrote the same figures to
``runs/signoff.csv``, so the file is unchanged. Coverage stays at 99.4% of
lines and 99.0% of branches on the slice and 99.7% and 99.2% on the top, and
every mutant is still caught.

A first attempt from a clone outside the project's parent folder was stopped
after the slice's sign-off, because the sign-off command found no lock there
and marked its lock check not applicable. The run above was made from a
clone beside the project, where the lock check passed at every level.

Not run
-------

The release bars (``make signoff-release``) were not run on this commit.
Release 1.3 stays ``e731147``.
