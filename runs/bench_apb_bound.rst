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

Weaknesses
----------

- The bench leaves an idle ``pclk`` cycle between accesses, so cycle 5 is
  never seen. A single cycle of extra delay in the crossing moves an access
  after an idle stretch from cycle 4 to 5, which the bound allows, and is
  caught only through the next access. With no idle cycles (tried in a copy
  of the bench, not kept) the design gave 4 to 5.
- The exemptions follow the specification's release points, not the RTL. No
  access has its setup phase in the first cycle after the front end leaves
  reset.
