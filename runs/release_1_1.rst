Release 1.1
===========

Release 1.1 is commit ``330aa8d``, tagged ``v1.1``. It holds A0 and B0 of
the slice and the top, with A0's clock trees built to the 80 ps clock-path
limit that both levels' constraints now state. All four configurations pass the sign-off
command's release bars, so both revisions of both levels are signed off.

The clean run is ``signoff_clean_4``: ``make signoff CHECK_THREADS=12
SIGNOFF_FLAGS=--record`` in a fresh clone of ``330aa8d`` with an empty
``build/``. It rebuilt A0 and B0 of both levels to GDS, ran the sign-off
command on all four configurations and the own checks on both revisions,
and built the hand-off views. It took 111 minutes and ended
``23 passed, 0 failed``, with SIGNOFF PASS on all four configurations (runs
record Clean rebuild with the rebuilt clock trees). Every rebuilt database,
DEF and final netlist was byte for byte the one in the working build.

``make signoff-release CHECK_THREADS=12`` then ran the release bars in the
same clone, one configuration after another, each with ``-j 12`` and its
own ``--out build/signoff_release/NAME``, on the databases that the clean
run had built and the figures that it had recorded in ``runs/signoff.csv``.
It took 102 minutes and ended ``4 passed, 0 failed``::

   SIGNOFF PASS seq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS seq_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: release_1_1, release runs
   :header-rows: 1

   * - configuration
     - verdict
     - time
     - setup, hold (SS, worst of SS and FF)
   * - ``seq_slice``
     - SIGNOFF PASS, 29 checks
     - 10.2 min
     - +158.9 ps, +13.9 ps
   * - ``seq_top``
     - SIGNOFF PASS, 30 checks
     - 41.0 min
     - +69.5 ps, +11.6 ps
   * - ``seq_slice_b0``
     - SIGNOFF PASS, 30 checks
     - 10.4 min
     - +158.9 ps, +8.9 ps
   * - ``seq_top_b0``
     - SIGNOFF PASS, 31 checks
     - 40.6 min
     - +72.4 ps, +6.6 ps

The release bars add the ``record`` check, which compares each run's
figures with the recorded ones. It passed on all four: every
figure was recorded, and every recorded figure was measured. The B0 top
passes 31 checks where release 1.0's failed its electrical check, since
nothing stands open in ``signoff/pending`` and no check is waived.

What changed from release 1.0
-----------------------------

- Both levels' constraints set ``set_max_transition -clock_path 80`` on
  every clock, and B0's inherit it. The plan derives the 80 ps in its
  section Clock transition.
- ``make own-clock-slew`` measures every clock-tree pin of both A0 levels
  on sign-off's extraction, both modes, at SS, TT and FF, and fails over the
  limit that it reads from the constraints. The B0 slew checks hold clock
  pins to the same limit instead of 120 ps. Each was seen to fail on
  release 1.0's databases (runs record Clock-path slew check).
- The top holds its chain ends in place during the second placement, both
  levels size the tree again at global route, the slice bounds its tree
  wires and relays its bank feeds, the top evens out its tree between two
  sizing passes and repairs hold once more on the extracted layout, and the
  top keeps its port buffers through repair (runs record Clock tree and
  chain ends).
- A0 of both levels was rebuilt from synthesis, and B0 by the same ECO
  rules on the new databases. The RTL, pins, outlines and banks are those
  of release 1.0.
- ``signoff/pending`` is empty. Release 1.0's tool row for the B0 top's
  electrical check was taken out, because sign-off reports nothing failing
  under it, and design review R27 gives the failing case, its cause and the
  fix.
- ``make tree-report`` reports every clock gate's subtree and every scan
  chain end of a level.

The continuous integration (``.ci/run`` in a fresh clone, with an empty
``HOME``) passed 4 of 4 steps in 605 s at commit ``37bc183``, which adds
only documents, records and pictures to ``330aa8d``. Tag ``v1.0`` stays on commit
``736dd7a``. The before-and-after tables of
both revisions stand in the runs record Clean rebuild with the rebuilt
clock trees.
