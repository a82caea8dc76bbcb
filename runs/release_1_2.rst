Release 1.2
===========

Release 1.2 is commit ``620bd15``, tagged ``v1.2``. It is the block's first
power and area recovery: the slice loses the write buffer's never-used
eighth entry, the slice's scan chains follow its clock tree's leaves, and
both levels repair hold once, on the routed and extracted layout, in place
of 15 to 17 ps on placement and global-route estimates. The top keeps
release 1.1's clock tree (runs record Top clock distribution).

The clean rebuild is ``signoff_clean_6`` (runs record Clean rebuild of
release 1.2 with the B0 port target), one ``make signoff`` in a fresh clone
with an empty build folder, which ended ``23 passed, 0 failed``. An earlier
clean rebuild, ``signoff_clean_5`` (runs record Clean rebuild of release
1.2), ran in two parts and failed the project's flat-timing check of B0 at
FF by 0.9 ps; ``620bd15`` repairs the B0 top's paths from its input ports
to a larger hold target, which changes only the B0 top. Every final
database, DEF file and netlist of A0 and B0 of ``signoff_clean_6`` equals
the working build's byte for byte, and A0 and the B0 slice equal
``signoff_clean_5``'s.

Release runs
------------

``make signoff-release CHECK_THREADS=12 TOOL_THREADS=12`` ran in the clean
clone from 16:35 to 18:25 (110 minutes), on the databases and recorded
figures of ``signoff_clean_6``, one configuration after another::

   SIGNOFF PASS seq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS seq_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seq_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   4 passed, 0 failed

So release 1.2 is signed off under the release bars at both levels and
revisions.

An earlier release run on ``signoff_clean_5``'s build passed the A0 slice
(``SIGNOFF PASS seq_slice: 29 passed``) and was cut off in the A0 top, when
that session ended.

Before and after
----------------

Release 1.1's figures come from ``runs/recovery_1_1.csv`` and the record
Clean rebuild with the rebuilt clock trees (``signoff_clean_4``); release
1.2's from ``runs/recovery_1_2.csv``, which ``make recovery-table`` wrote
from the clean build of ``signoff_clean_6``, and from that run. Cells count placed
standard cells without taps and fillers. Power is sign-off's at TT on the
workload's activity; the block's is the top's run with its six slices
counted at their own runs' figures. The register spread is the registers'
clock arrival at SS on sign-off's extraction. Hold is sign-off's worst
slack at SS and FF, over 5 ps of uncertainty in A0 and 10 ps in B0.

.. list-table:: release_1_2 against release_1_1, A0
   :header-rows: 1

   * - figure
     - slice 1.1
     - slice 1.2
     - top 1.1
     - top 1.2
     - block 1.1
     - block 1.2
   * - cells
     - 40,558
     - 34,208
     - 74,349
     - 71,619
     - 317,697
     - 276,867
   * - cell area
     - 5,796.4 um2
     - 5,137.0 um2
     - 11,668.5 um2
     - 11,450.8 um2
     - 46,446.7 um2
     - 42,272.7 um2
   * - hold buffers (share of cell area)
     - 6,000 (8.64%)
     - 1,764 (2.77%)
     - 11,934 (8.59%)
     - 9,606 (6.83%)
     - 47,934 (8.63%)
     - 20,190 (3.87%)
   * - on scan inputs, data inputs, other
     - 4,593, 1,393, 14
     - 324, 1,115, 325
     - 2,547, 9,094, 293
     - 2,442, 6,372, 792
     - 30,105, 17,452, 377
     - 4,386, 13,062, 2,742
   * - clock buffers, clock gates
     - 478, 20
     - 455, 19
     - 1,856, 50
     - 1,640, 50
     - 4,724, 170
     - 4,370, 164
   * - power at TT, total
     - 36.655 mW
     - 36.722 mW
     - 
     - 
     - 256.842 mW
     - 256.658 mW
   * - clock, registers, logic (mW)
     - 1.105, 2.644, 3.010
     - 1.097, 2.654, 3.082
     - 4.273, 10.436, 21.969
     - 4.234, 10.479, 21.455
     - 10.906, 26.301, 40.031
     - 10.816, 26.403, 39.944
   * - banks, leakage (mW)
     - 29.829, 0.066
     - 29.833, 0.056
     - 0, 0.232
     - 0, 0.160
     - 178.977, 0.627
     - 178.996, 0.499
   * - register spread at SS
     - 36.2 ps
     - 27.8 ps
     - 73.2 ps
     - 86.7 ps
     -
     -
   * - worst clock-tree pin at SS
     - 56.3 ps
     - 66.8 ps
     - 78.2 ps
     - 78.9 ps
     -
     -
   * - skew, own check
     - 36.2 ps in a slice
     - 27.8 ps in a slice
     - 55.2 ps top to slice
     - 62.1 ps top to slice
     -
     -
   * - setup at SS
     - +158.9 ps
     - +237.5 ps
     - +69.5 ps (+86.6 ps flat)
     - +69.4 ps (+56.5 ps flat)
     -
     -
   * - hold at SS, FF
     - +27.3, +13.9 ps
     - +27.9, +12.7 ps
     - +27.3, +11.6 ps (+11.6 ps flat at FF)
     - +24.8, +10.7 ps (+6.2 ps flat at FF)
     -
     -
   * - SLVT share of cells
     - 1.1%
     - 1.3%
     - 8.5%
     - 3.5%
     -
     -

.. list-table:: release_1_2 against release_1_1, B0
   :header-rows: 1

   * - figure
     - slice 1.1
     - slice 1.2
     - top 1.1
     - top 1.2
   * - cells
     - 40,561
     - 34,208
     - 74,383
     - 72,310
   * - cells changed by the ECO (cap)
     - 15 (2,030)
     - 3 (1,710): 0 added, 2 resized, 1 moved
     - 258 (3,451)
     - 822 (3,580): 691 added, 96 resized, 35 moved
   * - hold buffers added by the ECO
     - 2
     - 0
     - 0
     - 666, on the ingress entries' inputs from the ports
   * - hold buffers, share of cell area
     - 8.64%
     - 2.77%
     - 8.58%
     - 7.22%
   * - power at TT
     - 36.7 mW
     - 36.721 mW
     - 256.887 mW
     - 256.866 mW
   * - setup at SS
     - +158.9 ps
     - +237.6 ps
     - +72.4 ps
     - +70.4 ps (+62.9 ps flat)
   * - hold at SS, FF
     - +22.7, +8.9 ps
     - +22.9, +7.4 ps
     - +21.3, +6.6 ps (+2.1 ps flat at FF)
     - +19.8, +5.7 ps (+2.9 ps flat at FF)

The block's cells fell by 12.9% and its cell area by 9.0%, and its power at
TT by 0.18 mW (0.07%), so both fall as the release asks. The hold buffers'
own power fell from 4.807 to 3.994 mW, but the slice's logic drew 0.072 mW
more on the workload, and the slice's total rose by 0.067 mW. The banks draw
70% of the block's power, which no layout change moves.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - A0 hold buffers at most 5% of cell area
     - met in the slice (2.77%), missed at the top (6.83%), listed in
       ``signoff/pending``; trials after the rebuild started reached 2.5%
       with a delay at each slice clock pin and the chains' leaves ordered
       by arrival, but left B0 over its cap (runs record Top hold buffers:
       slice clock delay and chain order by arrival)
   * - B0 hold buffers under 10%, at most 5% of instances changed
     - met: 2.77% and 3 of 1,710 in the slice, 7.22% and 822 of 3,580 at
       the top
   * - block cell area and TT workload power lower than in 1.1
     - met: A0 42,272.7 against 46,446.7 um2 and 256.658 against
       256.842 mW; B0 42,326.4 against 46,456.9 um2 and 256.866 against
       256.887 mW, 0.021 mW under 1.1 after B0's 666 hold buffers
   * - clock-path, skew, SLVT and slew targets
     - met at both levels and revisions (own checks and sign-off)
   * - setup at 850 MHz
     - met; the slice gained 78.6 ps, the top lost 0.1 ps alone and 30.1 ps
       flat (see below)
   * - top clock distribution: 70 ps at every tree pin, 50 ps of register
       spread, both on two placements
     - missed: the stock tree stays (78.9 ps, 86.7 ps), listed in
       ``signoff/pending``

Slacks that fell by more than 10 ps against release 1.1:

- The top's flat setup at SS fell from +86.6 to +56.5 ps in A0. Its worst path now
  runs from ``g_ingress[2].u_ingress.g_entry[4].data_q[154]``, the last flop
  of chain 5, to ``scan_out[5]``, timed in func mode with the retransmit
  link's 590 ps budget. That entry's gated subtree arrives after the top's
  registers' mean, from which the budget counts. Sign-off's setup of the top
  alone stayed at +69.4 ps.

The B0 flat-timing check
------------------------

``make own-flat-timing-b0`` failed in ``signoff_clean_5``::

   FLAT TIMING FAIL: func FF setup WNS 267.1 ps, hold WNS -0.9 ps
   FLAT TIMING FAIL: shift FF setup WNS 689.8 ps, hold WNS -0.9 ps

The endpoint was ``g_ingress[0].u_ingress.g_entry[6].data_q[44]``, fed
from ``ing0_data[44]``, with 10 ps of uncertainty, while sign-off of the B0
top alone read its worst hold at FF +5.7 ps. B0 repaired the top to 4 ps
past its uncertainty in its own session, which loads both corners and read
that path at 17.6 ps. The flat check, one corner a session with the
slices' own clock networks in place of their views, read the register's
clock 23.7 ps later, the port budget's reference pin 10.9 ps later and the
data 4.4 ps sooner. A trial that held the ports to 15 ps in B0's session
moved that endpoint only to +0.3 ps. B0 now holds the top's paths from its
input ports to 22 ps (plan, section B0 ECO), which put 666 delays on the
ingress entries' data inputs, and the check passes in ``signoff_clean_6``::

   FLAT TIMING PASS: func FF setup WNS 267.3 ps, hold WNS 2.9 ps
   FLAT TIMING PASS: shift FF setup WNS 689.8 ps, hold WNS 2.9 ps

The worst flat hold of B0 is +2.9 ps at FF, on ``ing0_data[176]`` into
``g_ingress[0].u_ingress.g_entry[9].data_q[176]``, against +2.1 ps in
release 1.1. The difference between B0's two-corner session and the
one-corner flat check is measured on that build, not derived, so the
target is a fitted margin.
