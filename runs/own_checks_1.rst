Own checks, first run
=====================

The project's own checks (``checks/``, run by ``make signoff`` after the
sign-off command) were run one by one on the routed slice and on the top's
first final database, whose router left 38,992 violations. The whole ``make signoff`` was not run. Five of the
eight targets pass, flat timing and the skew across the slice boundary miss,
and the clock-path slew check does not apply.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - limit
     - figure
     - verdict
   * - ``own-scan-slice``
     - scan shift, final slice netlist
     - every chain
     - 4 of 4 chains, 1,589 to 1,590 flops
     - pass
   * - ``own-scan-top``
     - scan shift, final top netlist with six slice netlists
     - every chain
     - 9 of 9 chains, 6,616 to 6,620 flops and 78 on ``pclk``
     - pass
   * - ``own-reset-x``
     - control outputs after reset, four states
     - none unknown
     - 0 of 400 cycles
     - pass
   * - ``own-flat-timing``
     - setup and hold, func and shift, SS and FF
     - 0 ps
     - setup -440.7 ps (func, SS), hold -15.0 ps (FF)
     - fail
   * - ``own-skew``
     - register clock arrivals within each slice
     - 80 ps
     - 24.0 ps at SS, 17.5 ps at FF
     - pass
   * - ``own-skew``
     - top against slice registers on paths through slice pins
     - 100 ps
     - 110.8 ps at SS, 76.6 ps at FF
     - fail
   * - ``own-layout-slice``
     - SLVT share, hold buffer area, utilization, aspect, pin side
     - 25%, 10%, 45 to 60%, 1.35 to 1.45, north
     - 1.3%, 8.7%, 57.6%, 1.428, 651 pins north
     - pass
   * - ``own-layout-top``
     - SLVT share, hold buffer area, channels, pin sides
     - 25%, 10%, 12 um
     - 16.5%, 3.9%, 11.77 um, 774 west, 774 east, 171 north
     - pass
   * - ``own-clock-slew``
     - clock-path slew
     - none set
     - no SDC sets ``set_max_transition -clock_path``
     - not applicable

Scan shift
----------

The chain tracer follows each chain in the final netlist from ``scan_in``
through buffers, inverters, scan flops and slice instances to ``scan_out``,
and writes its length and inversion for the testbench. It also counts the
scan flops, and every one of the 6,358 in the slice and the 53,020 at the top
lies in a chain. Every ``SDFH`` stage
inverts, so a chain inverts when its flop count plus its inverters is odd
(slice chains 0 and 2, top chains 1 and 5). The testbench shifts random bits
through all chains at once in the simulator's Verilator mode, with cells
written from the kit's Liberty, and compares at least 256 bits at each
``scan_out``. Both levels shift without a mismatch. The top took 17 s to build
and run.

Reset from an unknown start
---------------------------

The four-state simulation starts the top's RTL with every register unknown
(9 of 9 control outputs read X before the first edge), holds ``rst_n`` for 8
``clk`` cycles and ``presetn`` for 4 ``pclk`` cycles, and then checks the
credits, valids, ``pready`` and ``pslverr`` for 400 core cycles with every
ready input low. None is unknown. With ready held high the check missed a
removed reset, so ready stays low.

Flat timing and skew
--------------------

The top has no sign-off run yet, so the flat sessions read the top's
``11_final.v`` and parasitics extracted by ``checks/top_parasitics.tcl`` from
the final database. The extractor finds 10,170 nets that touch another net or
are open and keeps no parasitics unless told to keep the faults. They were
kept for this run, so every top figure below is an estimate. The slice came
from its sign-off run's layout and parasitics. Each session took about 15 s.
Every driver with a load has parasitics, and 25 drivers without a load (unused
adder carries and a tie buffer left from the RTL's ``scan_out[8]``) have none.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func SS
     - -440.7 ps
     - -68,940 ps
     - -14.6 ps
     - -63 ps
   * - func FF
     - -41.2 ps
     - -88 ps
     - -15.0 ps
     - -1,561 ps
   * - shift SS
     - -159.2 ps
     - -414 ps
     - -14.6 ps
     - -63 ps
   * - shift FF
     - +298.6 ps
     - 0
     - -15.0 ps
     - -1,561 ps

The worst paths lie inside the top::

   func SS setup  ing0_data[38] -> g_ingress[0].u_ingress.g_entry[6].u_gate.u_cell  -440.7
   shift SS setup rst_n -> slice_rst_n[3]$_DFF_P_  -159.2
   func SS hold   ing1_data[38] -> g_ingress[1].u_ingress.g_entry[2].data_q[38]$_DFF_P_  -14.6
   func FF hold   g_egress[0].u_pins.spare_data[176]$_DFF_P_ -> g_egress[0].u_relay.out_data[132]$_DFF_P_  -15.0

Paths through a slice pin meet setup (+13.7 ps at SS) but miss hold at FF by
8.6 ps, from a slice's output FIFO into the merge register, which only the
flat view shows::

   func FF hold   g_slice[0].u_slice/u_output.u_fifo.g_entry[0].entry_data[148]$_DFF_P_ -> g_egress[0].u_merge.out_data[148]$_DFF_P_  -8.6

The skew check traces, for each of 3,704 slice pins, the registers on both
sides through logic in the two netlists, and compares their clock arrivals
from the flat sessions. Within each slice the registers spread by 24.0 ps.
Across the boundary slice 5, the south-east slice, is clocked early::

   func SS boundary: skew 110.8 ps at g_slice[5].u_slice/ins_data[58], launch 726.2 to 744.5 ps, capture 633.7 to 633.7 ps

Slices 0, 1, 3 and 4 clock their registers from 666 to 692 ps, slice 2 from
639 ps and slice 5 from 631 ps, against 726 to 745 ps at the broadcast bus
registers that feed slice 5.

Tolerances
----------

The slice outline is sized at 50% utilization from the synthesized cells, and
the clock tree, port buffers and hold repair add up to ten points after the
outline is fixed, so the final slice is held to 45 to 60%. Its height is a
whole number of rows chosen so that the lower banks mirror the upper ones,
which moves the aspect ratio by up to 0.05 from 1.4, so the ratio is held to
1.35 to 1.45.

Checks seen to fail
-------------------

Each check was run once on a bad input.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``own-scan-slice``
     - slice netlist with the scan input of one flop cut
     - ``chain 3 splits or stops after 1374 flops``
   * - ``own-scan-slice``
     - slice netlist whose chain 3 skips one flop
     - ``slice: 6357 of 6358 scan flops in the chains``
   * - ``own-scan-slice``
     - slice netlist with one flop's scan enable tied low
     - ``SCAN FAIL: 1 of 4 chains do not shift`` (128 mismatches)
   * - ``own-reset-x``
     - skid buffer RTL without the reset of ``out_valid``
     - ``RESET X FAIL: 400 of 400 cycles after reset with an unknown control output``
   * - ``own-flat-timing``
     - no top sign-off parasitics
     - ``FLAT TIMING FAIL: cannot run, no TOP_SPEF``, in each session
   * - ``own-flat-timing``
     - slice SPEF with 9,850 net names changed
     - ``59088 drivers with loads have no parasitics``
   * - ``own-skew``
     - the present layouts
     - ``CLOCK SKEW FAIL: ... top to slice 110.8 ps``
   * - ``own-layout-slice``
     - final DEF with every LVT cell renamed SLVT
     - ``SLVT 100.0% of cells, 1 missed``
   * - ``own-layout-top``
     - final DEF with slice 2 moved 5 um east
     - ``channels 11.77, 11.77, 11.77, 16.77 um``
   * - ``own-clock-slew``
     - an SDC with ``set_max_transition -clock_path``
     - ``CLOCK SLEW FAIL``

Not run
-------

The whole ``make signoff`` was not run, nor the sign-off command on the top.
Flat timing by default reads both levels' sign-off outputs, so it cannot run
until the top's sign-off run exists. The flat figures rest on a top layout with
shorts and on the banks' typical-only timing view, so they are estimates.
Clock-path slew was not measured, because no constraint limits it.
