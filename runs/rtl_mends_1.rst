Window far edge and the APB request at power-up
===============================================

Two faults of the RTL of release 1.3's first candidate (``d33efef``) were
mended in A0's RTL at ``6902065``, and the bench runs that show them were
added at ``5358693``. Both faults reach B0 and A1, which are made again on
the new A0 (design review, rows F1 and F2).

Message at the window's far edge
--------------------------------

A stream that expects E and holds E+1 to E+SLOTS-1 must accept E+SLOTS once
E has left. When E+SLOTS was judged in the very cycle of E's release, the
window check took the offset against E+1, as the interface specification
asks, but read the bitmap bit of E's slot, which the release clears only at
the end of that cycle. The message was dropped and counted as a duplicate.
The check now ignores the bit of the slot that its stream releases in the
judging cycle. The new message commits a cycle later, after the bank has
read E at the end of the release cycle, and a release served from the write
buffer retires its entry in that cycle, so the write never overtakes the
read.

``+test=far_edge`` stores such a window in every slice and presents E and
then E+SLOTS on another link 0 to 4 cycles later, with E's data in the bank
and, in five more rounds, in the write buffer. Spacing 2 meets the release.
A cover inside the slices counts the meetings, so the run fails if the
meeting moves::

   far_edge: spacing 2: judged in the head's release in 6 of 6 slices, 0 with the head from the write buffer
   far_edge: spacing 2: judged in the head's release in 6 of 6 slices, 6 with the head from the write buffer

On the RTL before the mend, in both simulators and at ``STREAMS`` = 32 as
well::

   ERROR: cycle 4627: far edge, spacing 2: stream 2 released up to 0x00000022, expected 0x00000023
   ERROR: cycle 4774: far edge, spacing 2: slice 0 counted window 0 late 0 duplicate 1, expected 0 0 0
   far_edge         0.97 s  BENCH FAIL: 30 errors

APB request at power-up
-----------------------

With both resets low from power-up at their minimum lengths, the core
leaves reset about 14 ns after power-up, and the APB reset withdraws the
front end's request 20 to 30 ns after it. A request flop that powers up
set, over holding registers that hold a write, was performed in the core's
first cycle out of reset. The core now takes ``presetn`` through a
two-flop synchronizer of its own (``u_apb_reset_core``) and performs
requests only once the APB domain is out of reset and the request has been
seen low since. That flop has no core reset, so an access that waits
across a core reset alone is still performed, as ``+test=reset_core``
shows. The top has 10 synchronizer flops, and sign-off lists the new reset
crossing.

``+test=reset_powerup`` forces the front end's request, a held write and
its reset synchronizer high, and the core's acknowledge low, at power-up
and in five later rounds with the writes to ``CTRL``, ``GAP_TIMEOUT`` and
``RESTART_SEQ`` and both release orders. It then reads every register and
checks that the counters count. In the four-state simulator the same flops
start unknown, and the run checks that the core's access strobe is known
once the core is out of reset. Before the mend::

   ERROR: cycle 211: register 0x004 reads 0x00000000, expected 0x00000001
   reset_powerup    1.01 s  BENCH FAIL: 10 errors
   ERROR: cycle 12: the core's APB access strobe is unknown after the core left reset
   reset_powerup: the access strobe was unknown in 49 cycles after the core left reset

After it, in the four-state simulator::

   reset_powerup: the access strobe was unknown in 0 cycles after the core left reset

Rounds with ``presetn`` released first pass on the RTL before the mend too,
because the request is withdrawn before the core leaves reset, so they only
guard against a regression.

Every round asserts both resets together. The mend holds only when
``presetn`` is asserted no later than ``rst_n`` is released. With
``presetn`` high through the core reset and asserted later, ``apb_armed``
keeps the value that it powered up with, and a request flop that powers up
set is performed in the core's first cycle out of reset, before the APB
reset withdraws it. Until the APB domain has been reset, such a request
cannot be told from an access that waits across a core reset alone, which
the core must perform. The interface specification (section Clocks, resets
and reset behaviour) and the integration notes (section Resets) therefore
state that order. This case was read from the RTL and was not simulated,
and no bench run asserts the resets in that order.

Runs
----

On ``5358693``:

.. list-table::
   :header-rows: 1

   * - run
     - before the mends
     - after
   * - ``make bench``
     - 11 passed, 2 failed (``far_edge``, ``reset_powerup``)
     - 13 passed, 0 failed, 20.6 s
   * - ``make bench-fourstate``
     - 11 passed, 2 failed
     - 13 passed, 0 failed
   * - ``make bench-random``, three random starts
     - not run
     - BENCH PASS each
   * - ``make own-bench-a1`` (A1's patched copy)
     - not run
     - 13 passed, 0 failed in both simulators
   * - sign-off ``mutants``, slice and top
     - (30 of 30, 20 of 20 in release 1.3's first candidate)
     - 30 of 30 and 20 of 20 caught at each level

The covers, the forces and the strobe check look inside the design, so
they stand behind ``SEQ_TB_PROBES``, which ``make bench`` and its
four-state and random targets define. Sign-off's rules keep a bench at the
design's ports, so its bench check runs ``far_edge`` on outcomes alone, and
its limit of 12 runs leaves ``reset_powerup`` to ``make bench``. ``make
signoff`` runs both simulators through ``own-bench`` and ``own-bench-a1``,
and CI runs ``bench`` and ``bench-fourstate``.

Weaknesses
----------

- The later power-up rounds force the state into a running design after
  putting the core into reset, so a core reset pipeline that powers up
  released is not simulated.
- For a request that it declines, the core still raises its acknowledge,
  which returns the handshake to idle once the front end's reset has
  withdrawn the request. Nothing completes, because the front end is in
  reset then.
- The bound on ``pready`` that the interface specification now gives is
  not checked by the bench.
