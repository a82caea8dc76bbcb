Clock-path slew check
=====================

Both levels' constraints limit the clock network to 80 ps
(``set_max_transition -clock_path 80 [all_clocks]``, the plan, section Clock
transition). The sign-off command's timer gives every pin of a propagated
tree the data-path limit instead, so the project measures the tree itself.
``make own-clock-slew`` reads the final netlist and the SS, TT and FF
parasitics of each A0 level from its sign-off run, with the slice's timing
view of each corner at the top, and times each level in ``func`` and
``shift`` at each corner, 12 sessions in all. ``make own-slew-slice-b0`` and
``make own-slew-top-b0`` run the same sessions on B0, where data pins are
also held to 90 ps. Both hold clock pins to the limit that they read from the
level's SDC and the files it sources, so the 80 ps stands in the constraints
only. A session whose SDC has no such line fails.

A clock pin is any pin that the timer places in the clock network, and each
session counts them by kind: register clock pins, clock-gate pins, bank clock
pins, the slices' ``clk`` pins at the top, the tree's buffers and muxes, and
the clock ports. A session fails when it finds no register, no clock-gate or
(at the top) no slice clock pin, since then the tree was not traced. It
prints its ten worst clock pins and the worst data pin. A missing file, a
crash, the time-out or a log without a verdict line also fails.

Release 1.0
-----------

Neither check has been run on the new databases, which are being rebuilt.
Both were run on release 1.0's final netlists and parasitics, with the input
folders given on make's command line::

   SNAP=/var/cache/artesian-seq/snapshots/a0_1_0
   make own-clock-slew CLOCK_SLEW_BUILD=build/checks/clock_slew/release_1_0 \
     CLOCK_SLEW_SLICE_NETLIST=$SNAP/seq_slice/final.v CLOCK_SLEW_SLICE_SPEF=$SNAP/seq_slice \
     CLOCK_SLEW_TOP_NETLIST=$SNAP/seq_top/final.v CLOCK_SLEW_TOP_SPEF=$SNAP/seq_top \
     CLOCK_SLEW_TOP_VIEWS=$SNAP/seq_top
   make own-slew-top-b0 SLEW_B0_BUILD=build/checks/clock_slew/release_1_0_b0 \
     SLEW_TOP_B0_NETLIST=$SNAP/seq_top_b0/final.v SLEW_TOP_B0_SPEF=$SNAP/seq_top_b0 \
     SLEW_TOP_B0_VIEWS=$SNAP/seq_top

All 24 sessions fail, as they must, since release 1.0's tree was built
before the limit. ``func`` and ``shift`` gave the same figures in every case.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - corner
     - pins over 80 ps
     - worst clock pin
     - slew
     - verdict
   * - ``own-clock-slew``
     - A0 slice
     - SS, TT, FF
     - 1, 1, 1
     - ``u_banks.g_bank[0].u_sram.u_macro_clock_driver/A``
     - 89.8, 84.7, 82.7 ps
     - fail
   * - ``own-clock-slew``
     - A0 top
     - SS, TT, FF
     - 3, 1, 1
     - ``clkbuf_2_0__f__16902_/A``
     - 101.9, 96.4, 94.1 ps
     - fail
   * - ``own-slew-slice-b0``
     - B0 slice
     - SS, TT, FF
     - 1, 1, 1
     - ``u_banks.g_bank[0].u_sram.u_macro_clock_driver/A``
     - 89.8, 84.7, 82.7 ps
     - fail
   * - ``own-slew-top-b0``
     - B0 top
     - SS, TT, FF
     - 3, 1, 1
     - ``clkbuf_2_0__f__16902_/A``
     - 100.9, 95.4, 93.2 ps
     - fail

The slice sessions count 7,319 clock pins (6,358 register, 40 clock-gate,
4 bank, 916 tree, 1 port) and the top sessions 18,618 (14,880 register, 100
clock-gate, 6 slice, 3,630 tree, 2 ports). At SS the top also has
``clkbuf_12_0__f_clk/A`` and ``clkbuf_12_1__f_clk/A`` over the limit, at
81.7 and 80.3 ps in A0 and 83.9 and 82.4 ps in B0. The B0 data pins are at
most 85.1 ps (slice) and 83.9 ps (top) at SS, under 90 ps. A0's data pins, which sign-off holds to 120 ps,
reach 92.5 ps and 103.5 ps at SS::

   seq_top func SS clock pins: 18618 (14880 register, 100 gate, 0 bank, 6 block, 3630 tree, 2 port), worst 101.9 ps, 3 over 80 ps
   SLEW FAIL: seq_top func SS, 3 clock pins over 80 ps (worst 101.9 ps at clkbuf_2_0__f__16902_/A)
   CLOCK SLEW FAIL: 12 of 12 sessions over the clock-path limit or did not run
   SLEW FAIL: seq_top, 6 of 6 sessions missed or did not run

Both worst pins end a long wire. The top's ``clkbuf_0__16902_`` (BUFx24)
leaves its output at 36.7 ps into a net with 42.2 fF of wire, and the
slice's ``u_macro_clock_tap`` (BUFx12) leaves at 32.0 ps into a two-pin net
with 20.6 fF of wire. Most of the edge is lost in the wire's resistance,
which a stronger driver does not change. The bound of 80 um on tree wires
(the plan, section Clock transition) addresses it. B0's extraction gives the
top's trunk net 41.8 fF of wire against A0's 42.2 fF, and the B0 top reads
1.0 ps less at SS.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slice SPEF folder without ``FF.spef``
     - ``SLEW FAIL: seq_slice func FF, cannot run, no SPEF ...`` in both modes, ``CLOCK SLEW FAIL: 12 of 12 sessions``
   * - ``CHECK_TIMEOUT=1``
     - ``ended with status 124 and no verdict`` in every session
   * - slice SDC chain with the ``-clock_path`` line removed
     - ``no set_max_transition -clock_path in ... or the files it sources``
   * - slice session told to expect a slice block
     - ``the clock network was not traced``, 0 block pins

To see that a session can pass, the slice at SS was also timed on a copy of
its SDC chain with the limit raised to 120 ps, outside the repository. It
read the 120 ps from the copied common SDC and passed at 89.8 ps.

Not run
-------

The new layouts are being rebuilt, so neither check has run on them, and
nothing here says that they pass. The default inputs (the working build's
sign-off folders) were not read. The whole ``make signoff`` was not run.
Release 1.0's B0 top was saved without the B0 slice's timing views, so its
sessions read A0's slice views of release 1.0. The slice's ``clk`` pin is
13.4827 fF there against 13.4822 fF in the working build's B0 view, and the
``func`` SS session on that B0 view gave the same ten worst clock pins to
0.1 ps. Each
session took 1 to 2 s, and a whole target about 20 s.
