Slice placement at eight streams
================================

After ``STREAMS`` was set to 8, the outline was derived again from the trial
synthesis (3,206 sites by 449 rows, 173.12 x 121.23 um) and the flow was run
from a clean build folder through CI and final placement. It timed the slice
at SS with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 streams (slice_place_1)
     - 8 streams
   * - core (um)
     - 178.04 x 125.55
     - 173.12 x 121.23
   * - setup WNS, TNS
     - +75.6 ps, 0
     - +102.5 ps, 0
   * - hold WNS (ideal clocks, no hold repair yet)
     - -5.1 ps
     - -5.1 ps
   * - cells, logic cells without buffers
     - 39,135, 33,899
     - 33,215, 28,665
   * - cell area, utilization with banks and taps
     - 5,910 um2, 55%
     - 5,174 um2, 55%
   * - SLVT share of cells
     - 1.2%
     - 1.1%
   * - nets over 90 ps, hold endpoints under 10 ps
     - 0, 210
     - 0, 223
   * - global placement overflow
     - 0.099
     - 0.098
   * - scan chains
     - 4 x 1,758
     - 1,589, 1,590, 1,589, 1,590
   * - M6 tracks blocked
     - 666 of 1,995
     - 644 of 1,928 (33.4%)

The worst paths now run from the input queue through the window check into
the per-stream record of the highest sequence number dropped beyond the
window::

   102.5  u_input.u_queue.valid[0] -> u_window.drop_seq[162]   37 cells
          AO22 AOI22 OA331 OA331 OAI21, FAx1 x3 (offset), XNOR2, AND4 OR4 OR5 OR3, NAND3 NAND2 AO21 AO32

The hold misses are the ingress inputs straight into the port registers
(``ins_data`` with a minimum input delay of 0 and 5 ps of uncertainty), which
hold repair after the clock tree will pad.

The CI target passed in 100 s: the floorplan and scan check, equivalence of
the stitched netlist with the RTL (EQUIVALENT, scan_en held low), and the
early sign-off run (lock, placement, exceptions, constrained and sdc). The
repaired netlist of final placement was also proved equal to the RTL. Not
run: clock tree, routing, hold repair, shift-mode timing in the layout and
the fast corner.
