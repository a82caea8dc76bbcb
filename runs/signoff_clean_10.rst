Clean rebuild with the reset-value round in the bench
=====================================================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record TOOL_THREADS=12`` was
run once, in a fresh clone of commit ``cdbbbec`` beside the project with
``build/`` pointing to an empty folder, from 07:36 to 11:03 (207 minutes),
and ended ``36 passed, 0 failed``. The commit differs from ``f5fb044``, the
commit of ``signoff_clean_9``, in the testbench, A1's patch of it and the
documents only: ``reset_core`` ends with a round that checks every register's
reset value after ``rst_n`` alone and restarts streams by ``RESTART`` alone,
and every completed access must return a known ``pslverr`` and every read a
known ``prdata`` (runs record Register reset values after a core reset).

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-bench: 13 passed, 0 failed
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS seq_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-bench-a1: 13 passed, 0 failed
   SPARE CELLS PASS: seq_top, 52 clusters, 780 spares (1.11% of 70387 cells, 0.84% of cell area), 24 used as listed and the rest placed, tied and unused
   36 passed, 0 failed

The sign-off command's bench, coverage, mutant and gate-level checks ran the
new bench on every configuration. Its ``reset_core`` run (seed 9) printed::

   reset_core: reset values: 31 registers read after the core reset
   reset_core: reset values: streams 1 10 19 restarted at 0 while slices 3 4 5 take traffic
   reset_core: reset values: streams 28 37 46 restarted at 0 while slices 0 1 2 take traffic
   run reset_core: 270 APB accesses held to the completion bound, pready in cycles 4 to 4, 77 exempt for a reset

The top's gate-level runs of ``reset_core`` passed on the final netlist from
each of the four start states that the command uses, and no gate-level run
reported an unknown response.

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
     - mutants caught
   * - ``seq_slice``, ``seq_slice_b0``
     - 99.4%
     - 99.0%
     - 100%
   * - ``seq_top``, ``seq_top_b0``
     - 99.7%
     - 99.2%
     - 100%
   * - ``seq_top_a1``
     - 99.7%
     - 99.2%
     - 100%

Comparison with earlier builds
------------------------------

Every own check printed the same verdict line as in ``signoff_clean_8`` and
``signoff_clean_9``, and ``--record`` wrote the same figures to
``runs/signoff.csv``, so the file is unchanged. The earlier builds' folders
were not on this machine, so the databases were not compared byte for byte
with them.

Not run
-------

The release bars (``make signoff-release``) were not run on this commit.
Release 1.3 stays ``e731147``.
