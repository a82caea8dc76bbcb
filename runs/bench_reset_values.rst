Register reset values after a core reset
========================================

The interface specification (section APB3 port) places the registers in the
core domain, clears them with the core reset and gives ``RESTART_SEQ`` a
reset value of 0. A ``RESTART`` write (section Restart) restarts its stream
with the value of ``RESTART_SEQ``. The bench checked neither after ``rst_n``
alone. Every read of ``RESTART_SEQ`` after a core reset either followed no
write of a non-zero value, or accepted both 0 and the value written, because
the write in those rounds may be performed before or after the reset. The
four-state simulator did not help, because the APB access task copies
``prdata`` into a two-state variable and an unknown register reads as 0
there. A copy of the RTL in which the core reset no longer clears
``RESTART_SEQ`` passed all 13 runs in both simulators.

``+test=reset_core`` now ends with one more round. While workload traffic
flows, it writes ``CTRL`` 0, ``GAP_TIMEOUT`` 0x8001 and ``RESTART_SEQ``
0x9E3779B9 and reads them back. Once the APB handshake is idle, it asserts
``rst_n`` alone for its minimum length, with ``presetn`` high, and then reads
``ID``, ``CTRL``, ``GAP_TIMEOUT``, ``RESTART_SEQ``, ``RESTART``,
``UNKNOWN_DROPS``, ``REVISION`` and the 24 slice counters, each of which must
hold its reset value. Next, one stream of each slice is restarted by a
``RESTART`` write alone. The streams of one row are moved on by four
messages and restarted while the other row takes in-order traffic on all
three links, and then the rows swap. Each restarted stream is sent a whole
window from sequence number 0 and must release it in order, with the
reference model told that the stream restarts at 0. The rounds that accept
either value stay as they were, because they are right for a write that
straddles the reset.

The access task also fails every completed access whose ``pslverr``, or
a read whose ``prdata``, has an unknown bit in the completing cycle. APB3
leaves ``prdata`` undefined in a write, so a write's data is not held to it. The
other twelve runs print the same lines as before in both simulators, and
``reset_core`` grows from 25,240 to 27,826 cycles. A1's patch was made again
from the patched copy, because its testbench hunk moved by 18 lines.

Results
-------

On the unchanged RTL the new round passes in both simulators and in the
sign-off command's bench (seed 9)::

   reset_core: reset values: CTRL 0x00000000, GAP_TIMEOUT 0x8001, RESTART_SEQ 0x9e3779b9 written while traffic flows
   reset_core: reset values: core reset done at cycle 24300
   reset_core: reset values: 31 registers read after the core reset
   reset_core: reset values: streams 1 10 19 restarted at 0 while slices 3 4 5 take traffic
   reset_core: reset values: streams 28 37 46 restarted at 0 while slices 0 1 2 take traffic
   run reset_core: 20129 messages in, 14544 out, 27826 cycles

The copy without the reset of ``RESTART_SEQ`` (not kept) fails
``reset_core`` in both simulators, first on the read and then on every
restarted stream, whose messages from 0 are dropped beyond the window::

   ERROR: cycle 24501: reset_core: reset values: RESTART_SEQ reads 0x9e3779b9 after a core reset alone, expected its reset value 0x00000000
   ERROR: cycle 28058: reset_core: reset values: stream 1 seq 0x0000001f did not leave within 2000 cycles
   ERROR: cycle 28058: reset_core: reset values: stream 1 released up to 0x00000000 after a restart by RESTART alone, expected 0x00000020

In the four-state simulator the same copy also fails ``apb`` and
``reset_powerup``, which read ``RESTART_SEQ`` before any write to it, because
the register then powers up unknown::

   ERROR: cycle 297: APB read of RESTART_SEQ completed with an unknown response (prdata 0xxxxxxxxx, pslverr 0)

.. list-table::
   :header-rows: 1

   * - RTL and simulator
     - bench before
     - bench now
   * - unchanged, ``make bench``
     - 13 passed
     - 13 passed
   * - unchanged, ``make bench-fourstate``
     - 13 passed
     - 13 passed
   * - no reset of ``RESTART_SEQ``, two-state
     - 13 passed
     - 12 passed, ``reset_core`` fails
   * - no reset of ``RESTART_SEQ``, four-state
     - 13 passed
     - 10 passed, ``apb``, ``reset_core`` and ``reset_powerup`` fail
   * - no reset of ``GAP_TIMEOUT``, two-state
     - 11 passed, ``reset_core`` and ``reset_both`` fail
     - the same
   * - no reset of ``GAP_TIMEOUT``, four-state
     - 4 passed
     - 3 passed
   * - no reset of ``count_enable``, two-state
     - 4 passed
     - 3 passed, ``reset_core`` fails too
   * - no reset of ``count_enable``, four-state
     - 4 passed
     - 3 passed

.. list-table::
   :header-rows: 1

   * - run on the unchanged RTL, with the new bench
     - result
   * - ``make bench-random``, three random starts
     - BENCH PASS each
   * - ``make own-bench-a1`` (A1's patched copy)
     - 13 passed in each simulator
   * - sign-off ``--only design,bench,coverage``, top
     - 3 passed, lines 99.7%, branches 99.2%
   * - the same, slice
     - 3 passed, lines 99.4%, branches 99.0%
   * - sign-off ``--only design,bench``, top, on a copy of the tree without
       the reset of ``RESTART_SEQ``
     - bench fails, 15 of 16 items, on ``reset_core``

Whole sign-off and what was not run
-----------------------------------

Sign-off's mutants and gate-level runs, and a whole sign-off, ran with this
bench in the clean rebuild ``signoff_clean_10`` and passed on every
configuration (runs record Clean rebuild with the reset-value round in the
bench). The copies without the reset of ``GAP_TIMEOUT`` and
``count_enable`` were only run through ``make bench`` and
``make bench-fourstate``.
