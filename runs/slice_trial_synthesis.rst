Slice trial synthesis
=====================

The slice was synthesized at the slow corner for each accepted value of
``STREAMS``, with the functional constraints, LVT and SLVT cells, every
register kept by name and polarity, and flops mapped only to cells that have
a scan twin. Cells include the four banks. Buffers and ties are left out of
the logic count.

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - cells
     - logic cells
     - registers
     - inverters
     - cell area (um2)
     - area with banks (um2)
     - estimated slack (ps)
   * - 8
     - 26,620
     - 26,592
     - 6,358
     - 5,179
     - 4,018
     - 10,087
     - +10
   * - 16
     - 30,810
     - 30,782
     - 7,032
     - 6,390
     - 4,575
     - 10,645
     - 0
   * - 32
     - 39,750
     - 39,221
     - 8,402
     - 7,362
     - 5,725
     - 11,795
     - +5

The slack is the synthesis estimate of the layout (wires, clock tree, port
buffers). Every count is above the estimate of 25,000 cells, mainly because
each flop has only an inverted output and synthesis keeps every register's
polarity, which adds about one inverter a register. STREAMS = 8 comes nearest
the estimate (6% over it), 16 is 23% over it, so the package was set to 8.

The outline was derived from the count at 8: 4,018 um2 of cells, 464 um2 for
the scan twins (6,358 flops at 0.0729 um2 each) and 6,224 um2 of banks give
10,706 um2, so a core of 21,412 um2 at 50%, or 173.1 x 123.7 um at 1.4:1. The
core was set to 3,206 sites by 449 rows (173.12 x 121.23 um, 51.0%, 1.43:1),
because a row count of 16n + 1 lets the lower banks mirror the upper ones
within 0.1 um with every bank pin on an M4 track. With the 1.08 um margin the
slice is 175.28 x 123.39 um, 10 um wider and 5 um taller than the plan's
165 x 118 um, which assumed 3,500 um2 of cells. The top's die then grows to
about 581 x 286 um unless its channels or port regions shrink.
