Shared flow procedures, first run
=================================

The slice and top layout scripts repeated the same steps: loading a stage at
both corners, slew repair with the scan enable free, legalization, the routed
net check, fill and the final write, the report counts and the GDS merge. These
steps now stand once, as procedures that both levels call. Every A0 result
that the flow writes was rebuilt from a clean build folder after each change
and is byte for byte the same as before it.

What moved
----------

.. list-table::
   :header-rows: 1

   * - procedure
     - file
     - replaces
   * - ``load_corners``
     - ``flow/corners.tcl``
     - the two copies in ``slice_corners.tcl`` and ``top_corners.tcl``, which
       now source it
   * - ``legalize``, ``repair_slew``, ``print_slack``
     - ``flow/common.tcl``
     - the legalization, case-free slew repair and slack printouts of the
       placement, repair and global route stages
   * - ``check_routed``, ``finish_layout``
     - ``flow/common.tcl``
     - the unrouted net check of the route stages and the body of the fill
       stages
   * - ``find_site``, ``instances_of``, ``port_bits``
     - ``flow/common.tcl``
     - the site, macro and port lookups of the two floorplans
   * - ``swap_scan_flops``
     - ``flow/common.tcl``
     - the scan flop swap and its check, with the synchronizer pattern passed
       in at the top
   * - ``load_final``, ``read_extracted``, ``write_final_paths``,
       ``count_slow_nets``, ``count_near_hold``, ``cell_summary``,
       ``count_router_violations``, ``count_slow_drivers``
     - ``flow/report.tcl``
     - the loading, extraction, path files and counts of the final and
       placement reports
   * - ``read_def``, ``read_cells``, ``write_design``
     - ``flow/gds_merge.py``
     - the DEF read, kit cell merge and checked write of both GDS scripts,
       which import it from their own folder

The entry points keep their names, arguments and environment. The final
reports still take ``REPORT_CORNER``, ``BUILD_DIR`` and ``FINAL_STAGE``. A
copy of each final database, saved as ``14_final.odb`` in another build
folder, gave the same path, limit and skew files and the same summary as
``11_final`` apart from the stage name in its first line. The report and GDS
rules in ``flow/slice.mk`` and ``flow/top.mk`` now also depend on the flow
files that their scripts source.

The 22 level scripts that changed went from 1,706 to 1,258 lines. With the
three shared files and the larger ``common.tcl`` (77 to 216 lines), the Tcl,
Python and make files of ``flow/`` went from 4,025 to 3,915 lines.

Comparison
----------

The reference is the flow before this change (commit ``feac885``), rebuilt in
a fresh checkout with ``make slice-gds top-gds slice-final-report
top-final-report slice-report top-report`` at the pinned thread count. It
matched the A0 build that was already there in every stage database, DEF,
netlist, SPEF, GDS, final report and slice view. The only files that differed
held CPU times or paths (synthesis run records, view logs), or were left from
earlier runs (the top's placement reports and an old global route report).

Each file was compared by sha256. The GDS writer stamps the time of writing
into every library and cell record, so each GDS was hashed with its
``BGNLIB`` and ``BGNSTR`` dates set to zero. Logs and make signatures were
left out, because they hold run times or the hashes of the changed scripts.

.. list-table::
   :header-rows: 1

   * - outputs
     - slice
     - top
   * - stage databases, ``1_floorplan`` to ``11_final``
     - 11
     - 11
   * - DEF of each stage
     - 11
     - 11
   * - netlists (``5_scan_stitch.v``, ``6_place.v``, ``11_final.v``)
     - 3
     - 1
   * - global route guides and segments
     - 1
     - 2
   * - SPEF of the final reports, SS and FF
     - 2
     - 2
   * - GDS, dates zeroed
     - 1
     - 1
   * - reports
     - 17
     - 21
   * - synthesis netlists, references and reports
     - 9
     - 9
   * - slice views for the top (LEF, Liberty, SPEF, latency, SDC)
     -
     - 11

.. list-table::
   :header-rows: 1

   * - change, rebuilt
     - files equal to the reference
     - files different
   * - corner loading shared
     - 124
     - 0
   * - stage procedures shared
     - 124
     - 0
   * - report procedures shared
     - 124
     - 0
   * - GDS merge shared (both GDS files rebuilt alone)
     - 124
     - 0
   * - floorplan and scan swap procedures shared
     - 124
     - 0

Every build but the GDS one started from an empty build folder. The stage
logs also match once the run-time lines are taken out, except that the
global route stages of both levels now print the total negative slack
before repair too (``tns max 0.00``). The B0 ECO stages, which source the
same entry points, were then run on the old and on the new flow. They gave
the same 89 files (databases, DEF, netlists, SPEF, reports, slice views and
GDS).

What stayed repeated
--------------------

The clock tree stages share little beyond the tree command. The slice hangs
its banks on the register tree, while the top restitches its scan segments by
leaf, so both stay as they are. The global placement stages differ too,
because only the slice legalizes there. The slice and top scan stitching use
different chain orders. The placement and repair stages keep a few plain
commands side by side (port buffering, timing repair, the tie cell repair),
which read more clearly as commands than behind another procedure.

The settings files still repeat the kit's values (don't-use list, scan pairs,
fillers and taps). They stay, because the floorplan checks parse
``slice_settings.tcl`` and ``top_settings.tcl`` directly and would not follow a
sourced file. The slice timing view keeps its own extraction sequence,
because it reads its view SDC alone, without the stage settings that
``read_constraints`` takes. The top's spine and row bounds are worked out alike
in ``top_report.tcl`` and ``top_global_route.tcl``, which is a repetition
within the top and was left for now.

What was not checked
--------------------

Sign-off was not run on the rebuilt databases, since they are identical to
the ones that passed. The equivalence check was not run again, for the same
reason. The failure paths of ``check_routed``, ``instances_of`` and
``port_bits`` were each seen to fail once on a bad input, and the GDS merge
failed as it should when no empty cell was allowed. The failure paths of
``swap_scan_flops`` and of the other moved checks were not exercised.
