APB completion bound in the testbench
=====================================

The interface specification (section APB3 port) puts ``pready`` high in the
fourth or fifth ``pclk`` cycle after the setup cycle, with both clocks at
their rated frequencies and neither domain in reset. The bench did not check
it. Its APB access task now counts the cycle in which ``pready`` is seen
high and fails an access outside 4 to 5. An access is held to the bound only
when ``clk`` is within 1% of 850 MHz and ``pclk`` of 100 MHz, both domains
were out of reset at the setup phase (by the release points that the
specification gives, counted at the pins), and no reset pin fell before
completion. Each run prints how many accesses it held and the range seen,
and a run at rated clocks that held none fails.

The bench was changed on main after release 1.3, whose A0 testbench stays at
``5358693``. The design and the RTL are unchanged. A1's patch was made again
from the patched copy, because its testbench hunk moved by 66 lines.

Results
-------

Every run gives ``pready`` in cycle 4, in both simulators and under the
sign-off command's bench and gate-level runs::

   run window: 652 APB accesses held to the completion bound, pready in cycles 4 to 4, 1 exempt for a reset
   run reset_core: 226 APB accesses held to the completion bound, pready in cycles 4 to 4, 78 exempt for a reset
   run reset_powerup: 212 APB accesses held to the completion bound, pready in cycles 4 to 4, 0 exempt for a reset

The first identification read of each run is exempt, because its setup phase
falls before the front end leaves reset (it completes in cycle 6). In
``reset_core``, 70 accesses of the sweep meet a core reset and the
write-across rounds start in or just after one. In ``reset_apb`` and
``reset_both``, the reads in the first cycle after each reset are exempt. In
sign-off's own build, ``reset_core`` held 227 and exempted 77, because the
run's timing differs slightly there; the access that moved was not traced.

The check was seen to fail on a copy of the RTL with one more ``pclk`` flop
behind the front end's acknowledge synchronizer (not kept), in both
simulators, 0 of 13 runs passing::

   ERROR: cycle 169: APB read of 0x000: pready high in pclk cycle 6 after the setup cycle, expected 4 or 5
   workload         BENCH FAIL: 24 errors

With the bound moved to 5 to 6 in a copy of the bench, every run failed, and
with the exemptions broken in a copy, every run failed with ``no APB access
was held to the completion bound``.

.. list-table::
   :header-rows: 1

   * - run, with the new bench
     - result
   * - ``make own-bench`` (both simulators)
     - 13 passed, 0 failed
   * - ``make own-bench-a1`` (A1's patched copy)
     - 13 passed, 0 failed
   * - ``make bench-random``, three random starts
     - BENCH PASS each
   * - sign-off ``--only design,bench,coverage,mutants,gatesim``, slice
     - 5 passed, mutants 100%, lines 99.4%, branches 99.0%
   * - the same, top
     - 5 passed, mutants 100%, lines 99.7%, branches 99.2%
   * - the same, A1's top
     - 5 passed, mutants 100%, lines 99.7%, branches 99.2%

The gate-level runs used the final netlists of the working build, which equal
those of ``signoff_clean_8``. No whole sign-off ran on this bench.

Back-to-back accesses
---------------------

Every access above follows an idle ``pclk`` cycle and completes in cycle 4,
so a cycle of extra delay in the crossing was caught only through the next
access. The access task can now keep ``psel`` high after a completion and
start the next setup phase in the following cycle, as APB3 allows, and
``+test=apb`` adds four rounds of 16 such accesses (writes and read-backs of
``RESTART_SEQ`` and ``GAP_TIMEOUT``, reads of ``ID``, ``REVISION``,
``CTRL`` and ``RESTART``, and two refused accesses) with every response
checked. A monitor at every ``pclk`` edge checks the bench's own driving:
``penable`` only with ``psel``, stable address and data in the access
phase, ``penable`` low after a completion, and ``psel`` held between
back-to-back accesses. The run fails if no back-to-back access completes
in cycle 5. The default path is unchanged, so every other run prints the
same lines as before in both simulators::

   apb: 60 back-to-back accesses held to the bound, pready in cycles 5 to 5, 60 in cycle 5
   run apb: 295 APB accesses held to the completion bound, pready in cycles 4 to 5, 1 exempt for a reset

In copies that were not kept, a flop that delays only the fall of the
front end's acknowledge failed ``apb`` alone (``APB back-to-back read of
0x00c: pready high in pclk cycle 6``), the stretch put back to idle cycles
failed the cover, and ``psel`` dropped, ``penable`` left high or a late
start each failed the monitor.

.. list-table::
   :header-rows: 1

   * - run, with back-to-back accesses
     - result
   * - ``make own-bench`` (both simulators)
     - 13 passed, 0 failed
   * - ``make own-bench-a1`` (A1's patched copy)
     - 13 passed, 0 failed
   * - sign-off ``--only design,bench,coverage,mutants,gatesim``, slice
     - 5 passed, mutants 100%, lines 99.4%, branches 99.0%
   * - the same, top
     - 5 passed, mutants 100%, lines 99.7%, branches 99.2%
   * - the same, A1's top
     - 5 passed, mutants 100%, lines 99.7%, branches 99.2%

``make bench-random`` (``reset_both`` from three random four-state starts,
which has no back-to-back accesses) gave BENCH PASS on each start.

Weaknesses
----------

- Back-to-back accesses complete in cycle 5 and accesses after an idle
  cycle in cycle 4, so neither kind is seen at the other end of the bound.
  No back-to-back access meets a reset or a counter event.
- The monitor checks the bench's driving, not the port's outputs.
- The exemptions follow the specification's release points, not the RTL. No
  access has its setup phase in the first cycle after the front end leaves
  reset.
