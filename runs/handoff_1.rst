Hand-off views, first build
===========================

``make handoff`` was run once at commit ``bf7de17`` with ``build/handoff``
and ``build/handoff_work`` empty, on 4 threads. It took 2 minutes 20
seconds: 67 s for A0 and 72 s for B0. Both revisions passed their input
checks and their manifests, so each has the 22 views of the slice and the
top. The hand-off packages the final databases as they stand and starts no
flow. For B0 this run took the databases of 13:00, while the B0 flow was
still running, and the B0 slice database was written again at 13:02. B0
must therefore be handed off again once its flow is final.

What each view comes from
-------------------------

.. list-table:: handoff_1, A0 (revision B0 alike, from the 14_final databases)
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS, netlist
     - copies of ``seq_slice.gds`` and ``11_final.v``
     - copies of ``seq_top.gds`` and ``11_final.v``
   * - LEF
     - copy of ``build/seq_top/views/seq_slice.lef``
     - abstract of ``11_final.odb`` with that slice LEF, every layer
       blocked over the die, 1,719 signal pins and 156 M9 supply pads
   * - Liberty SS, TT, FF
     - copies of ``build/seq_top/views/seq_slice_*.lib``
     - timing model of ``11_final.odb``, one corner a session, with the
       slice view of that corner
   * - SPEF SS, TT, FF
     - extracted once from ``11_final.odb``, copied for TT and FF
     - the same
   * - SDC func, shift
     - the mode file with its common file written in, and the reference
       register of each corner written in
     - the same, for ``core_clk`` and ``apb_clk``

The input check compares each slice view with the hash that the top's final
stage recorded when it was built. The slice views had been written again at
12:51 with the same content, so the content is checked and not the date.

Parasitics
----------

Sign-off extracts once per level in OpenROAD, from its own copy of the final
DEF, with ``rcx_patterns.rules`` (model 0) and the via resistances of the
kit's ``setRC.tcl`` set on the cut layers (V1 to V3 17.2 ohm, V4 and V5
11.8, V6 and V7 8.2, V8 6.3). Its ``SS.spef``, ``TT.spef`` and ``FF.spef``
are the same file. The hand-off extracts with the router on the same rules
and via resistances and also gives TT and FF the SS file. The router's
extractor changed a few values in the fifth digit between two runs on the
same database (124 of 5.7 million lines at the top), so TT and FF are copies
and not new extractions. Against sign-off's ``SS.spef`` of the A0 slice, the
router gives 7.4% more total capacitance (14.5% more on the median net) and
1.7% less resistance.

.. list-table:: handoff_1, worst slack of the hand-off's sessions against the sign-off record (ps)
   :header-rows: 1

   * - A0
     - setup func SS
     - hold SS
     - hold FF
   * - slice, hand-off
     - 117.3
     - 27.5
     - 15.4
   * - slice, sign-off
     - 124.4
     - 27.0
     - 15.0
   * - top, hand-off
     - 72.1
     - 9.6
     - 5.4
   * - top, sign-off
     - 74.0
     - 12.9
     - 4.9

Constraints
-----------

The mode SDCs take their port budgets from ``at_mean_arrival``, which picks
the register nearest the mean clock arrival at each corner. A first version
wrote the mean arrival as a figure into each input and output delay. Read
outside the repository with the shipped netlist and SPEF, it gave the A0 top
a setup slack of 90.8 ps at SS and a hold slack of 10.6 ps at FF, against
72.1 and 5.4 ps with the reference register, because sign-off also derates
the clock path to that register. The shipped files therefore name that
register for each corner and give the mean arrival beside it.

.. list-table:: handoff_1, mean clock arrival at the registers (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - slice ``core_clk``, A0 and B0
     - 240.0
     - 174.5
     - 137.5
   * - top ``core_clk``, A0
     - 578.0
     - 442.9
     - 364.8
   * - top ``core_clk``, B0
     - 579.2
     - 443.8
     - 365.5
   * - top ``apb_clk``, A0 and B0
     - 169.0
     - 127.8
     - 104.6

Each shipped SDC was read in ``/tmp`` with only the hand-off folder and the
kit's Liberty: A0 slice and top at every corner in func, the top in shift at
SS and FF, and B0 slice and top in func at SS and FF. Every read gave the
worst setup and hold slack of the matching session in the hand-off.

Times and sizes
---------------

.. list-table:: handoff_1, A0
   :header-rows: 1

   * - step
     - slice
     - top
   * - input check, GDS and netlist copies
     - under 1 s
     - 1 s
   * - LEF
     - copy
     - 1 s
   * - extraction and func timing at SS
     - 4 s
     - 9 s
   * - Liberty, each corner
     - copy
     - 7 to 8 s
   * - func timing at TT and FF, shift timing at each corner
     - 2 s each
     - 3 to 4 s each
   * - manifest (both levels)
     - 1 s
     -

.. list-table:: handoff_1, A0 sizes (bytes)
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS
     - 77,516,692
     - 275,976,186
   * - LEF
     - 204,687
     - 282,605
   * - netlist
     - 4,931,429
     - 8,510,879
   * - Liberty SS, TT, FF
     - 1,675,645, 1,691,568, 1,777,160
     - 4,387,013, 4,408,158, 4,467,025
   * - SPEF, each corner
     - 62,040,340
     - 165,683,302
   * - SDC func, shift
     - 5,540, 5,509
     - 7,036, 6,933

Failing cases
-------------

The manifest step was run on a copy of the A0 folder in
``build/handoff_work/scratch`` with ``seq_top/seq_top_ff.lib`` deleted. It
wrote no manifest and ended with exit 1::

   checking 22 views in build/handoff_work/scratch/a0
   FAIL: missing view: build/handoff_work/scratch/a0/seq_top/seq_top_ff.lib

With ``seq_slice/seq_slice_tt.spef`` also replaced by an empty file, it
added ``FAIL: empty view: build/handoff_work/scratch/a0/seq_slice/seq_slice_tt.spef``.

Before the B0 top existed, ``make handoff-b0`` stopped at its input check
with ``missing input: build/seq_top_b0/seq_top.gds``. While the B0 slice was
being rebuilt it stopped with ``stale input: build/seq_slice_b0/seq_slice.gds
is older than build/seq_slice_b0/14_final.odb``.

Not checked
-----------

The top's LEF was not tried in a placement, and neither Liberty model was
compared with flat timing. The timing models leave out the exceptions that
have ``-to`` (the clock-domain bounds), of which the tool warns that the model
may be too tight. The models hold ``test_mode`` at 0, so the shift mode's
reset bypass has no arcs in them. The GDS files are copies and were not
checked again. The banks have a typical view only, so every figure that
rests on their timing is an estimate.
