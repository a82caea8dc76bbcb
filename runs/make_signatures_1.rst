Content signatures for every built file, first run
==================================================

A later session usually starts from a fresh checkout with the build folder
kept, so every committed file has a new date. The layout stages already
depended on content signatures, but the GDS merges, the reports, the slice
views for the top, the top's synthesis (through the slow slice view), the
pictures, the cell models and the whole hand-off still depended on dates.
A fresh checkout redid all of them, and a slice view written again unchanged
redid the top's synthesis.

Every rule in ``flow/slice.mk``, ``flow/top.mk``, ``flow/eco.mk``,
``flow/handoff.mk`` and ``checks/checks.mk`` that builds a file now depends
on a signature of its inputs and settings, made by the ``signature`` macro,
which moved to ``flow/signature.mk``. It stays out of ``flow/kit.mk``,
because every stage signature hashes that file, and adding the macro to it
would have redone every stage of both levels and revisions. A rule whose
recipe fails now loses its output (``.DELETE_ON_ERROR``), since its
signature is already new and a partial file would otherwise pass as up to
date.

The hand-off compared file dates ("stale input: X is older than Y"). The
final stage of each level and revision now writes the hashes of the
database, DEF and netlist it has just written (``11_final.v.sha256``,
``14_final.v.sha256``), and each GDS rule writes the hashes of the database
and DEF it was merged from, taken from its signature, with the GDS's own
(``seq_slice.gds.sha256``). The input check verifies both records against
the files as they stand. Each hand-off view then has a signature of its own,
so a GDS written again only copies the GDS. The manifest is rewritten only
when a view changes, so its commit line names the commit that last changed
a view.

The own checks, the equivalence proofs, the early and whole sign-off steps
and the CI targets stay phony and run every time on purpose.

Test
----

Everything ran in a clone of commit ``f6149d6`` with the new make files,
and a copy of ``build/seq_slice``, ``seq_top``, ``seq_slice_b0``,
``seq_top_b0``, ``handoff``, ``handoff_work`` and ``checks/cells`` (15 GB)
as its build folder, on 4 threads. Each step ran one command::

   make signoff-build signoff-build-b0 handoff slice-image slice-routed-image \
     top-image top-routed-image slice-report top-report slice-final-report \
     top-final-report slice-b0-final-report top-b0-final-report \
     build/checks/cells/cells.v TOOL_THREADS=4

Before the first run, 470 files of the copy were hashed (55 databases, 49
DEF, 88 netlists, 12 LEF, 53 Liberty, 38 SPEF, 40 SDC, 90 reports, 6 latency
and 24 arrival files, 5 pictures, 10 GDS), and the 4 pictures in
``doc/images``. Before the second and each later run, every committed file
was touched (``git ls-files -z | xargs -0 touch``). For the content changes,
one blank line was added to a script and taken out again. For the failing
case, the router read the A0 slice's final database, added one unconnected
net and wrote it back.

.. list-table:: make_signatures_1, what ran
   :header-rows: 1

   * - step
     - time
     - rules that ran
   * - first run
     - 6 min 3 s
     - the four final stages once (to write their records), slice views
       of A0 and B0 (LEF, SDC, three Liberty each), the top's synthesis,
       four GDS, two placement and eight final reports, four pictures, the
       cell models, the whole hand-off of both revisions
   * - second run, every committed file touched
     - 40 s
     - signatures only, and the two B0 equivalence proofs, which run every
       time
   * - blank line in ``flow/gds_merge.py``
     - 2 min 3 s
     - four GDS, their four hand-off copies, both manifests
   * - the same, taken out
     - 2 min 2 s
     - the same rules
   * - blank line in ``flow/top_slice_timing.tcl``
     - 1 min 4 s
     - the six slice timing views of A0 and B0, which came out identical,
       so nothing behind them
   * - the same, taken out
     - 1 min 6 s
     - the same six views
   * - slice database written again with a change, ``make handoff``
     - 0.3 s
     - the input check, which stopped the hand-off

The slice's final stage took 3.5 s. All four final stages wrote the same
bytes as before, so nothing behind them ran. Without the equivalence proofs, the second run took
33 s, of which the hand-off's signatures took 21 s and those of the four GDS
and the stages before them 7 s. The time is spent hashing, because the hand-off's signatures read each
top database (426 MB) about ten times.

Hashes compared
---------------

After the first run, 439 of the 470 files were byte for byte as before. The
others:

.. list-table::
   :header-rows: 1

   * - files
     - count
     - difference
   * - GDS (four levels, four hand-off copies and two hard links to them)
     - 10
     - the date records only, the same with ``BGNLIB`` and ``BGNSTR``
       zeroed, except the B0 top's hand-off copy (below)
   * - top placement reports (``6_place_*.rpt``)
     - 5
     - written at 06:05 from an earlier placement, older than the current
       ``6_place.odb``, now written from it
   * - B0 top hand-off (netlist, three Liberty, three SPEF, two SDC) and its
       six arrival files
     - 15
     - packaged at 14:12 from a B0 top database that was rebuilt at 14:36,
       now copied and timed from the current one
   * - top synthesis summary (``results.rpt``)
     - 1
     - the CPU time and memory lines only, the netlist is the same

Both slice pictures are unchanged. The two top pictures have the same pixels
and differ only in the time chunks that the scaling step writes. Every hash
after the second run equals the first run's, and after the content changes
only the GDS files differed, again in their date records.

Failing case
------------

With the A0 slice's final database written again with one more net,
``make handoff`` stopped at once with exit status 2::

   stale input: build/seq_slice/11_final.odb changed since build/seq_slice/seq_slice.gds.sha256 was written

With the original bytes copied back (a newer date than the GDS, which the
old check would have refused), the hand-off passed and did nothing. A line
appended to ``11_final.v`` stopped it with ``stale input:
build/seq_slice/11_final.v changed since build/seq_slice/11_final.v.sha256
was written``.

Not checked
-----------

The sign-off command and the own checks were not run, since no database
changed. The CI targets, the early sign-off and the flat timing steps were
not run in the clone. The copy held no ``signoff`` folder, so the checks
that read it could not run there. The scan and reset checks rebuild their
simulations on every run on purpose and were left as they are. A GDS or a
scaled picture that is written again always changes its bytes, because both
writers stamp the time, so whatever depends on the slice GDS is redone with
it.

Two weaknesses remain. The stage signatures name the kit's LEF and Liberty
files by path without hashing them, so a kit changed in place redoes
nothing. A rule that fails now loses its output, so a failed stage leaves no
database to inspect; run its script by hand on the previous stage's database
to look at it.
