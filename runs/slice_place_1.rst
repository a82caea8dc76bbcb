Slice placement, first full run
===============================

The first run took the slice from synthesis through floorplan, power grid,
scan swap, global placement, stitching and final placement with repair, and
timed it at SS with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - +75.6 ps, 0
   * - hold WNS (ideal clocks, no hold repair yet)
     - -5.1 ps
   * - cells, logic cells without buffers
     - 39,135, 33,899
   * - cell area, utilization with banks and taps
     - 5,910 um2, 55%
   * - SLVT share of cells
     - 1.2%
   * - nets over 90 ps, hold endpoints under 10 ps
     - 0, 210
   * - global placement overflow
     - 0.099
   * - scan chains
     - 4 x 1,758 flops
   * - M6 tracks blocked
     - 666 of 1,995 (33.4%)

The worst paths are the per-stream expected-number increments in the release
stage and the window check's drop update::

   75.6  u_release.expected[97]  -> u_release.expected[127]  32 cells, OR2 ripple of the +1
   81.8  u_input.u_queue.valid[0] -> u_window.drop_seq[1]   37 cells, select, FAx1 compare, AND/OR tree

Faults found on the way, and their fixes:

- The pdngen rails touched the die edge, so VDD and VSS got pins on M1 and M2
  besides M6. The core now stands 1.08 um inside the die, and only M6 carries
  supply pins.
- The placer's timing repair left 40 buffers of the scan_en tree inside the
  banks' halos, which only legalization moves out. Hard placement blockages
  now cover the halos, and global placement ends with a legalization.
- In functional mode the timer checks the flops' scan inputs whatever scan_en
  holds, so the first flop of each chain was an unconstrained endpoint. The
  scan pins now have the release budget in that mode.

The stitched netlist and the repaired netlist of final placement were both
proved equal to the RTL (scan_en held low, scan outputs removed), in 12 s
each. Not run: clock tree, routing, hold repair, the shift-mode timing and
the fast corner.
