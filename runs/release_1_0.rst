Release 1.0
===========

Release 1.0 is commit ``736dd7a``, tagged ``v1.0``. It holds A0 and B0 of
the slice and the top. A0 of both levels and B0 of the slice pass the
sign-off command's release bars. The B0 top does not, on the one item listed
in ``signoff/pending``, so the B0 top is not signed off in this release.

The clean run is ``signoff_clean_2``: ``make signoff CHECK_THREADS=12
SIGNOFF_FLAGS=--record`` in a fresh clone of ``736dd7a`` with an empty
``build/``. It rebuilt A0 and B0 of both levels to GDS, ran the sign-off
command on all four configurations and the own checks on both revisions,
and built the hand-off views. It took 132 minutes and ended
``22 passed, 1 failed``, the failed step being ``signoff-top-b0`` (runs
record Clean rebuild of A0 and B0). Every rebuilt database, DEF and final
netlist was byte for byte the one in the working build.

``signoff run --release`` cannot write the record in the same run, so the
release runs followed in the same clone, one at a time, each with
``-j 12`` and its own ``--out build/signoff_release/NAME``, on the
databases that the clean run had built and the figures that it had
recorded in ``runs/signoff.csv``::

   SIGNOFF PASS seq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL seq_top_b0 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

.. list-table:: release_1_0, release runs
   :header-rows: 1

   * - configuration
     - verdict
     - time
     - setup, hold (SS, worst of SS and FF)
   * - ``seq_slice``
     - SIGNOFF PASS, 29 checks
     - 14.4 min
     - +124.4 ps, +15.0 ps
   * - ``seq_slice_b0``
     - SIGNOFF PASS, 30 checks
     - 11.9 min
     - +124.4 ps, +10.5 ps
   * - ``seq_top``
     - SIGNOFF PASS, 30 checks
     - 44.6 min
     - +74.0 ps, +4.9 ps
   * - ``seq_top_b0``
     - SIGNOFF FAIL, 30 checks pass, electrical fails
     - 41.5 min
     - +71.9 ps, +3.6 ps

The release bars add the ``record`` check, which compared each run's
figures with the recorded ones and passed on all four. Under the release
bars an open item fails, so the B0 top's electrical check, open in the
clean run, fails here with the same six lines, one for each mode and
corner::

   fail slew/func/SS: 1 pins over; worst clkbuf_2_0__f__16902_/A 0.1009 ns (at most 0.09)
   fail slew/func/TT: 1 pins over; worst clkbuf_2_0__f__16902_/A 0.09539 ns (at most 0.09)
   fail slew/func/FF: 1 pins over; worst clkbuf_2_0__f__16902_/A 0.09314 ns (at most 0.09)

The pin is the input of a trunk buffer of A0's frozen clock tree. The
timer takes a pin's clock-path or data-path limit by whether its clock is
ideal there, so with propagated clocks every pin of the tree gets the B0
constraints' 90 ps data-path limit. The specification limits data nets to
90 ps in B0, and no data pin is over it. The row in ``signoff/pending``
starts with ``tool:``, and ``make own-slew-top-b0`` stands in for it,
holding data pins to 90 ps and clock pins to 120 ps in both modes at SS, TT
and FF. It passed in the clean run.

``make signoff-release`` now runs the same four commands and counts the
verdicts. It was added after these runs. Its first run, on the clean rebuild
of commit ``8794a5d``, gave the same four verdicts (runs record Clean rebuild
after release 1.0).
