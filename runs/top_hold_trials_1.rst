Top hold buffers: slice clock delay and chain order by arrival
==============================================================

Release 1.2's top holds 9,606 hold buffers, 6.8% of its cell area, against
the release's aim of 5% (runs record Hold repair on the routed layout). This
record finds where they go and tries two changes against them. The trials
were made after the clean rebuild of release 1.2 (``signoff_clean_6``) had
started, and none of them is in release 1.2.

Where the buffers go
--------------------

``make recovery-table`` now counts each level's hold buffers by the unit of
the endpoint whose hold binds them, as well as by class. On the data of
``signoff_clean_5`` (release 1.2's A0 top, the same databases as
``signoff_clean_6``) the 9,606 split as follows:

.. list-table::
   :header-rows: 1

   * - unit of the binding endpoint
     - hold buffers
   * - ingress units (``g_ingress``): data inputs 2,135, scan inputs 2,102
     - 4,237
   * - egress merge registers (``g_egress.u_merge``), fed by the slices'
       output FIFOs
     - 3,133
   * - output ports (``egr2_data``, ``egr2_valid``)
     - 792
   * - egress relays (``g_egress.u_relay``)
     - 661
   * - egress pin registers (``g_egress.u_pins``)
     - 633
   * - retransmit, APB registers and the dispatch
     - 150

So the earlier statement that most of them pad the ingress entries' data
inputs from the ports was wrong: those take 2,135. It came from a partial
reading of the routed repair's log. The slices' registers sit 25 to 44 ps
before the top's mean arrival at SS and 11 to 24 ps at FF (final report of
release 1.2's top), so every path from a slice's output register into a
top register starts early. The scan inputs bind where a restitched chain
passes from one leaf of the tree to another that is clocked later: each
chain crosses 98 to 327 leaves.

Trials
------

Both changes are settings of the tree stage, off in release 1.2
(``flow/top_route_settings.tcl``):

- ``slice_clock_delays``: delay cells (``slice_clock_delay_cell``, a
  ``BUFx4``) put in front of each slice's clock pin after the tree, so that
  the slices' registers move towards the top's mean. One ``BUFx4`` added
  about 26 ps at SS on placement estimates.
- ``scan_leaf_order arrival``: the restitch takes the leaves in bins of
  ``scan_arrival_bin`` ps of mean clock arrival, later bins first, and in
  their old order inside a bin. A crossing between bins then launches from
  a later leaf into an earlier one, which adds to hold, and the chain sweeps
  its region once a bin.

With both settings off, the tree stage as committed (``eee2907``) rebuilds
release 1.2's top: ``make top-final TOOL_THREADS=3`` in the working build
gave a final database equal byte for byte to ``signoff_clean_6``'s.

Each trial is ``make top-final top-final-report TOOL_THREADS=3`` in a clone
of ``620bd15`` with the settings shown, from the tree stage on, with the
same synthesis, placement and slice as release 1.2. The baseline built the
same way repeats release 1.2's top exactly (71,619 cells, 9,606 hold
buffers), so the layout stages do not depend on the thread count here.
Figures are the final reports', on the flow's own extraction; sign-off ran
on none of them unless said.

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers (share of cell area)
     - cells, cell area
     - setup at SS, hold at SS and FF
     - register spread SS, top to slice SS
     - nets over 90 ps at SS, wire length
     - SLVT
   * - release 1.2's settings
     - 9,606 (6.8%)
     - 71,619, 11,450.8 um2
     - +73.7, +24.7, +10.7 ps
     - 91.9, 73.3 ps
     - 8, 1,208,750 um
     - 3.5%
   * - one ``BUFx4`` at each slice pin
     - 7,966 (5.7%)
     - 70,144, 11,278.0 um2
     - +85.6, +24.7, +10.5 ps
     - 95.6, 71.6 ps
     - 7, not read
     - 5.5%
   * - as before, leaves strictly by arrival
     - 2,002 (1.5%)
     - 65,967, 10,995.4 um2
     - +79.0, +8.1, +6.2 ps
     - 91.6, 66.9 ps
     - 165, 1,269,740 um
     - 7.7%
   * - as before, bins of 10 ps
     - 6,361 (4.4%)
     - 69,559, 11,648.0 um2
     - +86.0, +18.8, +8.6 ps
     - 68.6, 53.2 ps
     - 33, 1,212,510 um
     - 6.6%
   * - as before, bins of 5 ps
     - 2,354 (1.7%)
     - 64,795, 11,401.4 um2
     - +68.5, +12.5, +6.1 ps
     - 86.1, 70.3 ps
     - 24, 1,212,027 um
     - 5.2%

The slice delay alone moved the slices to 12.5 ps before to 6.2 ps after
the top's mean at SS. ``make hold-ends`` (new: each hold buffer counted
under the first cell or port behind it, on the layout alone) reads the two
binned trials against release 1.2's top:

.. list-table::
   :header-rows: 1

   * - first cell behind the buffer
     - release 1.2
     - bins of 10 ps
     - bins of 5 ps
   * - ingress units, data inputs
     - 2,085
     - 2,297
     - 1,051
   * - ingress units, scan inputs
     - 2,103
     - 2,042
     - 827
   * - egress merge registers, data inputs
     - 2,947
     - 831
     - 132
   * - output ports
     - 786
     - 0
     - 124
   * - egress relays and pin registers, data inputs
     - 1,129
     - 941
     - 90
   * - all others
     - 556
     - 250
     - 130

The slice delay takes most of the egress merge's buffers in both.
The 5 ps bins took the scan inputs' buffers from 2,103 to 827, where the
10 ps bins left them at 2,042. The figures move a long way between trials
that differ only in the chain order, and the cell area fell with the hold
buffers in one trial and rose in another, because setup repair at
placement rebuffered 4,134 nets with ``BUFx12f`` in the 5 ps trial against
1,172 in release 1.2. Strict order lengthens the wires by 5% and leaves
165 nets over 90 ps for B0.

Sign-off of the 5 ps trial
--------------------------

The 5 ps trial's A0 top was taken to GDS and run through part of sign-off,
``signoff run signoff/seq_top.toml --only parasitics,electrical,slack,clocks
-j 3``, in the trial clone::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.176 setup_slack_ns=0.07143 hold_slack_ns=0.001176

Hold passed by 1.2 ps, where the final report read 6.1 ps at FF, so sign-off
read the trial's worst hold 4.9 ps lower than the flow's extraction, more
than the 4.0 ps that the top's routed margin of 6 ps allows for (plan,
section Hold repair). The project's flat-timing check then failed at FF
(``make own-flat-timing`` with release 1.2's slice)::

   FLAT TIMING FAIL: func FF setup WNS 262.2 ps, hold WNS -0.9 ps
   FLAT TIMING FAIL: shift FF setup WNS 715.4 ps, hold WNS -0.9 ps

on ``g_egress[0].u_merge.second_data[20]`` to ``out_data[20]``, a path
inside the top. The rest of sign-off, B0 and the other own checks were not
run on the trial.

With a larger routed margin
---------------------------

The same trial with ``routed_hold_margin`` 12 in place of 6, covering the
4.9 ps read above and the flat loss, built the same way:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers (share of cell area)
     - cells, cell area
     - setup at SS, hold at SS and FF
     - register spread SS, top to slice SS
     - nets over 90 ps at SS
     - SLVT
   * - bins of 5 ps, routed margin 12 ps
     - 3,578 (2.5%)
     - 66,019, 11,499.6 um2
     - +68.6, +16.8, +12.1 ps
     - 86.1, 70.3 ps
     - 21
     - 5.1%

``make hold-ends`` reads 1,348 on the ingress units' scan inputs, 1,314 on
their data inputs, 241 on the egress relays, 223 on the output ports and
175 on the egress merge. The same part of sign-off passed, and so did the
flat-timing check::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.176 setup_slack_ns=0.071487 hold_slack_ns=0.007567
   FLAT TIMING PASS: every mode at SS and FF

with flat hold at FF +2.0 ps. Its cell area is 48.8 um2 over release 1.2's
top. The rest of A0's sign-off and own checks were not run on it.

B0 on it (``make top-b0-gds TOOL_THREADS=3``, with release 1.2's B0 slice)
stopped in its first round at the cap::

   changed 3402 cells: 3342 added, 42 resized, 18 moved, cap 3300
   FAIL: 3402 changed cells pass the cap of 3300

Nearly all the added cells are hold buffers on the ingress entries' data
inputs under B0's 22 ps target for the paths from the ports, where release
1.2's A0 needed 822 changes in all. The plan's rule (section Hold repair)
then has A0 repair that class to B0's target, which would add those
buffers to A0's count.

A0 taking the ports' share
--------------------------

The plan's rule has A0 repair a class to B0's target where B0 would
otherwise need more than half of its cap. The route stage now has a
setting for that, ``routed_port_hold_extra`` (0 in release 1.2), which
holds the ingress inputs' paths that many ps past the routed margin in the
flow's session. The trial with the 5 ps bins, a routed margin of 12 ps and
15 ps more on the ingress inputs:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers (share of cell area)
     - cells, cell area
     - setup at SS, hold at SS and FF
     - register spread SS, top to slice SS
     - nets over 90 ps at SS
     - SLVT
   * - as above, ingress inputs 15 ps further
     - 4,218 (3.0%)
     - 66,659, 11,548.8 um2
     - +53.0, +16.8, +12.1 ps
     - 87.4, 71.7 ps
     - 22
     - 5.0%

Its B0 (``make top-gds top-b0-gds top-b0-equiv TOOL_THREADS=3``) changed
139 cells against a cap of 3,332, and was proved equal to its A0. The same
part of sign-off and the project's checks gave::

   A0  PASS  electrical, parasitics, slack; setup_slack_ns=0.06419 hold_slack_ns=0.009018
   A0  FLAT TIMING PASS: every mode at SS and FF (hold at FF +3.0 ps)
   A0  TOP LAYOUT TARGETS PASS: SLVT 5.0% of cells, hold buffers 3.0% of cell area, 0 missed
   B0  PASS  electrical, parasitics, slack; setup_slack_ns=0.050493 hold_slack_ns=0.001269
   B0  FLAT TIMING FAIL: func FF setup WNS 261.9 ps, hold WNS -3.9 ps
   B0  TOP LAYOUT TARGETS PASS: SLVT 5.0% of cells, hold buffers 3.0% of cell area, 0 missed

B0's flat timing failed at FF on paths inside the egress merge,
``g_egress[0].u_merge.second_data[221]`` to ``out_data[221]`` and its
neighbours, which B0 repairs to 4 ps past its uncertainty on the top's own
timing; flat, they read up to 8 ps lower. B0's top target would have to
cover that loss, as the slice's does.

With B0's top target raised from 4 to 10 ps on the same A0, B0 changed 837
cells (cap 3,332) and took the top's hold buffers to 3.4% of cell area.
Sign-off's timing checks of B0 passed (setup +54.1 ps, hold +1.4 ps), and
flat timing failed at FF by less::

   FLAT TIMING FAIL: func FF setup WNS 263.3 ps, hold WNS -1.2 ps

now on a path from a slice's output FIFO,
``g_slice[0].u_slice/u_output.u_fifo.g_entry[0].entry_data[141]``, into
``g_egress[0].u_merge.out_data[141]``. The flat loss on the paths between
slice and top is larger than inside the top here, since the slices' clock
pins now sit behind the new delay cells.

Status
------

The 5 ps trial reaches the aim of 5% on the flow's extraction with the cell
area about that of release 1.2, but fails the flat-timing check at FF by
0.9 ps. With the routed margin at 12 ps it takes 2.5% and passes the parts
of sign-off that were run and the flat-timing check, but leaves B0 more
than its cap on the ports' paths. With the ingress inputs held 15 ps
further in A0 it takes 3.0%, B0 changes 139 cells, and every check run
passes but B0's flat timing, by 3.9 ps at FF inside the egress merge, and
by 1.2 ps on a path from a slice with B0's top target at 10 ps. None
of it is in release 1.2: it was found after release 1.2's clean rebuild had
started, and a further clean rebuild and release run did not fit in the
same working session. The aim of 5% stays open in ``signoff/pending``. The
next build sets ``slice_clock_delays`` 1, ``scan_leaf_order arrival`` with
5 ps bins, ``routed_hold_margin`` 12 and ``routed_port_hold_extra`` 15,
measures the flat loss of B0 by path class (inside the top, slice to top,
ports) and sets B0's top targets from it, and takes both revisions through
the whole sign-off.
