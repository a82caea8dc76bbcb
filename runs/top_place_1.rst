Top placement, first run at sixteen streams
==========================================

The first run took the top from the slice views through synthesis,
floorplan, power grid, scan swap, global placement, stitching and final
placement with repair, timed it at SS with ideal clocks and estimated wires,
and routed it globally with the slice abstracts. The slice views came from
the placed, unrouted slice (180.2 x 129.9 um, later 180.2 x 127.7 um), so
every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 596.2 x 294.8 um, channels 11.6 um, spine 36.2 um
   * - synthesized cells, registers
     - 40,488, 14,880
   * - placed cells, of which buffers
     - 60,473, 19,918
   * - setup WNS, TNS (ideal clocks)
     - +31.4 ps, 0
   * - global route overflow
     - 2 gcell edges on M3 in the spine, none on M4 or M6

Faults found on the way, and their fixes:

- The timer left the first stage of both reset synchronizers unconstrained,
  because the one-period bound on ``rst_n`` and ``presetn`` had no launching
  clock. The top's constraints now give both pins a zero input delay on their
  own clock. Sign-off's constrained check would have failed on the same two
  endpoints.
- The constraints define ``core_chains`` after the flow's settings are read,
  which overwrote the stitching's chain count of the same name. The setting
  is now ``scan_core_chains``.
- Timing-driven global placement put buffers between the slices' scan
  outputs and the scan output pins, so the stitching now finds the slice
  through buffers.

The run was superseded when ``STREAMS`` went from 16 to 8. In the runs table, the area of a top run includes the six slice outlines,
the hold figure is under ideal clocks, and the overflow counts gcell edges
of the global route.

Not run: clock
tree, routing, hold repair, shift-mode and fast-corner timing, equivalence.
