Clean rebuild of release 1.2 with the B0 port target
====================================================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record TOOL_THREADS=12`` was
run once, in a fresh clone of commit ``620bd15`` with ``build/`` pointing to
an empty folder, from 14:26 to 16:27 (121 minutes). The working build was made at the same
12 threads. The commit differs from ``signoff_clean_5``'s second part
(``367dd30``) only in B0: the top's paths from its input ports are repaired
to 22 ps of hold in the ECO's session (plan, section B0 ECO), because the
flat-timing check read the worst ingress input -0.9 ps at FF in
``signoff_clean_5``.

::

   SIGNOFF PASS seq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS: 4 of 4 chains shift, the longest 1522 flops
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   RESET X PASS: 9 control outputs known in all 400 cycles after reset
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 27.8 ps (target 80), top to slice 62.1 ps (target 100), 4 sessions
   SLICE LAYOUT TARGETS PASS: SLVT 1.3% of cells, hold buffers 2.8% of cell area, 0 missed
   TOP LAYOUT TARGETS PASS: SLVT 3.5% of cells, hold buffers 6.8% of cell area, 0 missed
   CLOCK SLEW PASS: seq_slice and seq_top, clock pins at most 80 ps in both modes at SS, TT and FF
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN PASS: 4 of 4 chains shift, the longest 1522 flops
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   FLAT TIMING PASS: every mode at SS and FF
   CLOCK SKEW PASS: within a slice 27.8 ps (target 80), top to slice 63.2 ps (target 100), 4 sessions
   SLICE LAYOUT TARGETS PASS: SLVT 1.3% of cells, hold buffers 2.8% of cell area, 0 missed
   TOP LAYOUT TARGETS PASS: SLVT 3.5% of cells, hold buffers 7.2% of cell area, 0 missed
   SLEW PASS: seq_slice, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   SLEW PASS: seq_top, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   wrote build/handoff/b0/manifest.txt
   23 passed, 0 failed

A0 took 61 minutes (14:26 to 15:27), B0 and the hand-off 60 (to 16:27).

Every final database, DEF file and netlist of A0 and B0 of both levels is
byte for byte the one in the working build. A0 is also byte for byte
``signoff_clean_5``'s, since no A0 input changed; the B0 slice is too. The
record check wrote the figures of all four configurations into
``runs/signoff.csv``.

B0
--

The B0 slice is ``signoff_clean_5``'s, with 3 changed cells. The B0 top
changed 822 cells against a cap of 3,580 (148 in ``signoff_clean_5``). Its
four rounds found 617, 30, 16 and 7 endpoints under 22 ps from the input
ports and put 616, 29, 15 and 6 delays in front of them, all on the
ingress entries' data inputs; the rest are the slew repair's. Its hold
buffers take 7.2% of its cell area (6.8% in A0), under B0's 10%.

.. list-table::
   :header-rows: 1

   * - B0 top
     - ``signoff_clean_5``
     - ``signoff_clean_6``
   * - sign-off hold at SS, FF
     - +19.8, +5.7 ps
     - +19.8, +5.7 ps
   * - sign-off setup at SS
     - +70.0 ps
     - +70.4 ps
   * - flat timing, hold at SS, FF
     - +4.5, -0.9 ps (fails)
     - +13.3, +2.9 ps
   * - flat timing, setup at SS
     - +56.7 ps
     - +62.9 ps
   * - changed cells
     - 148
     - 822
   * - cell area
     - 11,454.8 um2
     - 11,504.3 um2
   * - power at TT on the workload
     - 256.675 mW
     - 256.866 mW

The worst flat hold at FF is now ``ing0_data[176]`` into
``g_ingress[0].u_ingress.g_entry[9].data_q[176]``, at +2.9 ps over 10 ps
of uncertainty. Sign-off of the B0 top alone reads its worst hold at FF at
+5.7 ps, as before. The B0 top's power rose by 0.191 mW with
the 666 delays and stays 0.021 mW under release 1.1's B0 (256.887 mW).

