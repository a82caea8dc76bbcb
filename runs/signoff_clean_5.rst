Clean rebuild of release 1.2
============================

``make signoff CHECK_THREADS=12 SIGNOFF_FLAGS=--record TOOL_THREADS=12`` was
run in a fresh clone of commit ``a917c9a`` with ``build/`` pointing to an
empty folder. The working build was made at the same 12 threads, since the
layout runs repeat exactly only at a fixed thread count. The run built A0 of
both levels from the RTL, signed off both A0 configurations and ran every
own check on A0 (66 minutes). It then stopped in the B0 ECO of the top: the
first round's detailed routing, at 12 threads, left 212 router violations,
shorts among them, and the second round's extraction refused the layout::

   [ERROR RCX-0577] 76 faults of the layout; no parasitics are kept.
   failed: signoff-build-b0

The B0 stage now routes a round again while violations are left (commit
``7c6b195``). The working build then showed one data net of the B0 top at
94.8 ps after the third round's routing, so B0 got a fourth round of
repeaters (commit ``367dd30``). Neither commit changes an A0 input, and the
A0 databases of the clean clone and of the working build are byte for byte
the same. The clone was brought to ``367dd30`` and the remaining steps of
``make signoff`` were run in it by name, on the A0 databases already built
there, with the same options (``SIGNOFF_STEPS`` set to the B0 steps and the
hand-off). So this is one clean rebuild in two parts and not a single
``make signoff`` call, and the record says so.

::

   part 1, commit a917c9a, 10:21 to 11:27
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
   failed: signoff-build-b0

   part 2, commit 367dd30, from 11:36
   SIGNOFF PASS seq_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN PASS: 4 of 4 chains shift, the longest 1522 flops
   SCAN PASS: 9 of 9 chains shift, the longest 6416 flops
   FLAT TIMING FAIL: 2 of 4 sessions missed or did not run
   CLOCK SKEW PASS: within a slice 27.8 ps (target 80), top to slice 61.9 ps (target 100), 4 sessions
   SLICE LAYOUT TARGETS PASS: SLVT 1.3% of cells, hold buffers 2.8% of cell area, 0 missed
   TOP LAYOUT TARGETS PASS: SLVT 3.5% of cells, hold buffers 6.8% of cell area, 0 missed
   SLEW PASS: seq_slice, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   SLEW PASS: seq_top, data pins at most 90 ps and clock pins at most 80 ps in both modes at SS, TT and FF
   wrote build/handoff/b0/manifest.txt
   11 passed, 1 failed

The part took 61 minutes. The flat-timing check of B0 failed at FF by
0.9 ps on one ingress input of the top (runs record Release 1.2 gives the
cause), and stands in ``signoff/pending``.

Every final database, DEF file and netlist of A0 and B0 of both levels is
byte for byte the one in the working build. The record check wrote the
figures of all four configurations into ``runs/signoff.csv``.

Flat timing across the hierarchy read setup +56.5 ps at SS and hold +6.2 ps
at FF on A0 (release 1.1: +86.6 and +11.6 ps). The worst flat setup path
runs from the ingress entry ``g_ingress[2].u_ingress.g_entry[4].data_q[154]``,
the last flop of chain 5, to ``scan_out[5]``, which the func mode times
with the retransmit link's 590 ps budget. The entry sits behind its gate's
subtree, which arrives after the registers' mean, from which the port
budget counts, so the path lost the 30 ps against release 1.1. Sign-off's
own setup at SS, timed on the slice's views, stayed at +69.4 ps.

The slice's mutants, drawn by sign-off from the changed RTL with the
draw's settings unchanged, were all caught: 30 of 30 and 20 of 20. The
top's draw, which takes in the slices' RTL, caught 29 of 30 with one
proved equivalent, and 20 of 20. Its survivor sits in the write buffer of
slice 5::

   survivor 1 (all): rtl/seq_slice_write_buffer.sv:124: g_slice[5].u_slice.u_write_buffer.slot[1]
   stuck at 0 in 'slot[e][1:0] == 2'(b)', in the logic of g_slice[5].u_slice.u_write_buffer.candidate

It makes entry 1 of that buffer offer a slot of bank 2 or 3 to bank 0 or 1.
The locked bench did not show the wrong bank's write at the pins, and the
sequence that would was not worked out in this release. The survivor stays
listed, and a write-buffer run on slice 5 that holds a bank-2 or bank-3
insert in entry 1 while the bank is busy is the case for the next bench
change. Coverage was 99.4% of lines and 99.0%
of branches in the slice, and 99.7% and 99.2% at the top.
