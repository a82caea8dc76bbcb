Clean rebuild and whole sign-off
================================

``make signoff CHECK_THREADS=8 SIGNOFF_FLAGS=--record`` was run once in a
fresh clone of commit ``dc84f79``, with ``build/`` pointing to an empty
folder. It rebuilt both levels from the RTL to GDS, ran the sign-off command
whole on the slice and then on the top, in both modes at every corner, and
then the project's own checks. It took 80 minutes and ended::

   11 passed, 0 failed

The rebuilt databases, netlists and DEF files are byte for byte those of the
working build (``slice_route_4`` and ``top_route_2``), so the layout figures
in the README hold for this run. The RTL is the frozen ``026a046``. The commits
between it and ``dc84f79`` changed the top's M9 straps and bumps
(``e3d8e80``), records and documents.

Sign-off
--------

::

   SIGNOFF PASS seq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable here because the run wrote its figures: the
slice's were unchanged, and the top's 19 figures were entered into
``runs/signoff.csv`` for the first time, so that later runs are held to
them.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup slack, func at SS
     - +124.4 ps
     - +74.0 ps
   * - hold slack at SS and FF
     - +27.0 and +15.0 ps
     - +12.9 and +4.9 ps
   * - clock skew, port skew
     - 22.6 ps, 11.1 ps
     - 50.6 ps, 25.4 ps
   * - clock slew at the registers
     - 29.4 ps
     - 30.6 ps
   * - static IR drop (limit 0.75% and 2.25%)
     - 0.62%
     - 1.77%, each slice at the 36.7 mW of its own run
   * - power at TT
     - 36.7 mW
     - 255.5 mW with the six slices
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 40,601, 57.6%
     - 69,028, 79.0% of the core with the slices
   * - mutants (all, control)
     - 90%, 80%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - throughput and latency
     - (tested at the top)
     - 2.551 Gmsg/s each way, 10 cycles

Own checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - verdict
   * - ``own-scan-slice``
     - 4 of 4 chains shift, 1,589 to 1,590 flops
     - pass
   * - ``own-scan-top``
     - 9 of 9 chains shift, 6,616 to 6,620 flops and 78 on ``pclk``
     - pass
   * - ``own-reset-x``
     - 9 control outputs known in all 400 cycles after reset
     - pass
   * - ``own-flat-timing``
     - setup +82.8 ps (func, SS), hold +6.0 ps (FF), both netlists with
       each copy's parasitics
     - pass
   * - ``own-skew``
     - 24.0 ps within a slice, 50.5 ps top to slice at SS
       (``g_slice[1].u_slice/ins_data[42]``), 23.7 ps at FF
     - pass
   * - ``own-layout-slice``
     - SLVT 1.3%, hold buffers 8.7%, utilization 57.6%, aspect 1.428, 651
       pins north
     - pass
   * - ``own-layout-top``
     - SLVT 6.5%, hold buffers 3.8%, channels 11.77 um, 774 pins west, 774
       east, 171 north
     - pass
   * - ``own-clock-slew``
     - no SDC limits clock-path slew
     - not applicable

Flat timing agrees with sign-off's own timing of the top within 9 ps for
setup and 1.1 ps for hold at FF.

Not run or unchecked
--------------------

The banks have only a typical Liberty view and no GDS, so every figure that
rests on their timing is an estimate, and DRC and LVS treat them as black
boxes. The top is timed in sign-off on the slice's Liberty views. Flat
timing above covers the hierarchy, but not with the banks' slow and fast
behaviour. The B0 hold and slew ECO was not started.
