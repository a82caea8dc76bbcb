Top route, second pass
======================

The first routed top (top_route_1) failed sign-off on an over-full spine,
on the ingress clock gates' enable and on the reset pins' bound. This pass
changed the RTL, the constraints and the floorplan for those causes, and
the top then routed without a violation and met setup and hold at every
corner of both modes in sign-off's own timing.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - fault in top_route_1
     - cause
     - fix
   * - setup -480 ps at SS, ``ing0_data[38]`` into
       ``g_ingress[0].u_ingress.g_entry[6].u_gate.u_cell``
     - each entry's clock-gate enable was decoded from the arriving stream
       number in the same cycle, and the gate clocks about 110 ps before the
       registers' mean arrival that the 530 ps input budget counts from
     - the entry chosen in the cycle before captures the link in every
       cycle, and its gate's enable comes from that flop (design review
       R21); latency and credit loop unchanged
   * - setup -211 ps, ``rst_n`` into ``slice_rst_n[3]``
     - the reset's input delay counted from the registers' mean arrival
       (727 ps), while its bound ignores clock latency at the register
     - the input delays of ``rst_n`` and ``presetn`` count from the ideal
       edge
   * - 8,668 gcell edges over capacity, 38,992 router violations
     - the ingress bus is repeated in the spine and runs there beside the
       egress buses, 1,545 wires in a 36.2 um spine
     - spine of 60.2 um, die 581.7 x 310.2 um (design review R20)
   * - IR drop 4.63% (VDD), 5.85% (VSS); 50,773 V6 spacing markers
     - sparse M8 and M9 straps, and no cut pitch on the M2 to M7 via stacks
     - M8 and M9 straps 2 um wide at half the pitch, M7 straps aligned so a
       pair crosses the middle of every slice, cut pitch 0.078 um on the
       stacked vias
   * - hold -15 ps at FF
     - the routed clock wires spread the top's register arrivals from about
       30 ps on placement estimates to 90 ps
     - hold is repaired again on the global route's estimates
   * - gatesim 0 of 22
     - from random and all-ones starts, the slices' registered reset pulsed
       before the top's synchronizer passed ``rst_n``, and the slices' own
       assertions judged arbitrary state
     - the slices judge their assertions only after a reset of six cycles
       or more
   * - crossings, 14,582 unlisted
     - no ``[[crossing]]`` entry
     - ten entries in ``signoff/seq_top.toml``

Reading the crossings also showed a fault that no check had reported: a
core reset that began just after the core acknowledged an APB access
cleared the acknowledge, and the core performed the access again after the
reset while the APB side could still be taking the first read data. The
acknowledge now holds through a core reset (design review R22), and the
bench's ``reset_core`` run sweeps the reset over every clk cycle of a read
and a write. Against the previous RTL that sweep fails at offsets 10 to 17
of the read and 10 to 19 of the write.

Global route
------------

At global route the spine's horizontal M4 and M6 tracks are at most 73.0%
and 73.4% used across a cut line, against 84% and 89% before. The router
left 263 gcell edges over the adjusted capacity, all with free tracks, and
the incremental route after repair 741, all with free tracks. The M6 bands
over the slice rows carry at most 3.3% of their tracks::

   x_um      spine_M4   spine_M6   south_M4   south_M6   north_M4   north_M6
   highest use spine M4 73.0%
   highest use spine M6 73.4%
   overflow horizontal spine 200
   overflow vertical spine 40

Detailed routing reached 0 violations within its 15 passes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - 8_repair
     - +28.4 ps
     - +9.0 ps
     - estimated wires, SS and FF
   * - 9_global_route
     - +43.0 ps
     - +10.2 ps
     - after repair, 5,109 hold buffers in all
   * - 10_route
     -
     -
     - 0 router violations
   * - 11_final at SS
     - +72.4 ps
     - +9.8 ps
     - extracted, extraction clean
   * - 11_final at FF
     - +266.6 ps
     - +5.3 ps
     - extracted

.. list-table::
   :header-rows: 1

   * - figure at ``11_final``
     - SS
     - FF
   * - top register clock arrival
     - 584.5 to 646.2 ps
     - 372.6 to 408.3 ps
   * - skew between top and slice registers (target 100 ps)
     - 50.8 ps
     - 24.7 ps
   * - register clock slew
     - 46.7 ps
     - 25.8 ps
   * - data nets over 90 ps
     - 99
     - 3
   * - hold endpoints under 10 ps
     - 1
     - 9
   * - cells, SLVT share
     - 69,028, 6.5%
     -
   * - hold buffers, share of cell area
     - 5,109, 3.8%
     -

Two earlier routes of this pass, before the APB change, came out with the
top's register arrivals 117 ps apart and up to 113.5 ps between slice and
top registers at SS. The tree is rebuilt from each placement, and the
spread moves with it, so the skew target has less margin than these figures
suggest.

Sign-off
--------

A sign-off run without the DRC deck (``--only`` every other layout and
timing check, ``--out build/signoff/seq_top.partial``) on this database
passed size, structure, equivalence, placement, RTL comparison, crossings,
LVS, grid, macros, parasitics, electrical, slack (36 of 36 items), corners,
power, exceptions, constrained, clocks and SDC::

   setup_slack_func_SS_ns 0.073983      hold_slack_func_FF_ns 0.005714
   setup_slack_shift_SS_ns 0.331625     hold_slack_shift_FF_ns 0.005714
   clock_skew_ns 0.05083599999999999    router_violations 0

Gate simulation failed there on the slices' assertions from all-ones
starts, which the reset-length guard above mended (22 of 22 in a run of
that check alone). The drop analysis refused VDD, because the bump list
still held points below the end of their straps, and VSS read 0.79%
without the slices' power, since no current sign-off run of the slice
stood beside it. The bump list was written again, the M9 straps and bumps were then aligned
to the slice columns (VSS had read 2.44% with the slices' power), and the
clean rebuild's whole run (``signoff_clean_1``) passed every check, drop
1.77% included.

Not run or unchecked
--------------------

DRC was left out of this run, as it is the longest check at the top.
