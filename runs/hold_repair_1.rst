Hold repair on the routed layout
================================

Release 1.1 repaired hold at both levels on placement and global-route
estimates, 15 to 17 ps past the 5 ps uncertainty, and once more on the
extracted layout at the top. The hold buffers took 8.6% of cell area at each
level (6,000 in each slice and 11,934 at the top, runs record Release 1.1
baseline). Release 1.2 repairs hold once, after detailed routing, on the
flow's own extraction, to the margins that the plan derives in its section
Hold repair (7 ps in the slice, 3 ps at the top), and repairs slew to 90 ps
again behind it. The slice also restitches its chains by leaf of the tree
after the tree is built, as the top does.

All builds below are ``make slice-final slice-final-report`` or
``make top-final top-final-report`` at 6 or 8 threads in the working build,
read from the final reports on the flow's own extraction. The trial counts
are ``make slice-hold-trial`` and ``make top-hold-trial``, a hold repair on
the global-route estimates to the routed margin, counted and not saved.

Slice
-----

.. list-table::
   :header-rows: 1

   * - build
     - trial hold buffers (scan inputs)
     - routed hold buffers
     - cells, cell area
     - setup at SS, hold at FF
   * - release 1.1
     -
     - 6,000 (8.6%)
     - 40,558, 5,796.4 um2
     - +158.9, +14.2 ps
   * - chains as placed, hold repaired on the routed layout only
     - 3,290 (2,543)
     -
     -
     -
   * - chains by leaf, leaves from the latest clock arrival to the earliest
     - 1,487 (112)
     - 1,555
     - 34,665, 5,195.5 um2
     - +95.6, +8.7 ps
   * - chains by leaf, leaves in the old chain's order
     - 1,557 (302)
     - 1,657
     - 34,511, 5,139.5 um2
     - +147.9, +12.2 ps
   * - as before, and hold left out of the earlier sessions (release 1.2)
     - 1,595 (296)
     - 1,635 (2.6%)
     - 34,079, 5,128.0 um2
     - +226.0, +9.2 ps

Restitching by leaf took the trial's scan-input hold buffers from 2,543 to
302. Ordering the leaves by clock arrival, so that every step between leaves
launched no earlier than it captured, saved another 190 of them, but it
sent the chains back and forth across their stripes. That cost 154 cells
and 52 ps of setup at SS, so the leaves follow the old chain's order. A step
between gated subtrees is then an ordinary path of the same edge, which the
routed repair times and pads like any other, and no lockup latch was needed.
In release 1.1 the slice's scan inputs took 4,593 hold buffers.

The setup repair of the router also mends hold ends that miss outright,
which placed 6 buffers on placement and global-route estimates. Leaving hold
out of those sessions (``set_false_path -hold`` in the session only) gave
the routed repair the whole job. It took 22 hold buffers fewer, 432 cells
fewer and 78 ps more setup slack, so the slice keeps it.

The trial on global-route estimates counted 1,595 buffers against 1,635
placed on the extracted layout, so a trial count reads about 3% low in the
slice.

The slice's setup slack at SS is +226.0 ps on the flow's extraction, against
+158.9 ps in release 1.1. In the two builds before it, the worst path ran
from ``restart[1]`` to bank 2's write data, whose clock the tree sets 30 ps
ahead of the registers' mean (``bank_clock_lead``), through two repeaters
that the routed slew repair had added (+95.6 ps).

Top
---

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers placed before routing
     - routed hold buffers
     - hold buffers in all (share of cell area)
     - cells, cell area
   * - release 1.1
     - 10,700
     - 1,234
     - 11,934 (8.6%)
     - 74,349 (recovery count), 11,668.5 um2
   * - release 1.1's slice, routed repair only, early mending kept
     - 1,798
     - 5,529
     - 7,139 (5.1%)
     - 68,639, 11,161.8 um2
   * - as before, hold left out of the earlier sessions
     - 0
     - 7,894
     - 7,894 (5.7%)
     - 71,628, 11,315.9 um2
   * - release 1.2's slice, routed repair only, early mending kept
     - 2,493
     - 490
     - 2,983 (2.3%)
     - 66,822, 10,903.3 um2
   * - as before, with the corrections below (release 1.2)
     - 2,519
     - 7,087
     - 9,606 (6.8%)
     - 71,619, 11,450.8 um2

The 2,983 of the fourth build were too few. Sign-off's slack check of that
layout failed hold at FF by 0.9 ps on 11 endpoints, the egress relays'
outputs into the egress pin registers, which the flow's final report read
at +3.1 ps or more. Three causes were found and corrected, in this order:

- The top repaired only 3 ps past the uncertainty, against a difference of
  4.0 ps or more between the flow's extraction and sign-off's on those
  endpoints. The top now repairs 6 ps past it.
- The routed repair extracted most nets quickly and only the critical ones
  exactly, and read the top's hold at FF 2.7 ps better than the final
  report (6.1 against 3.4 ps). It now extracts every net exactly.
- The route stage read the constraints before any extraction, so the port
  budgets, which count from the registers' mean clock arrival, were set on
  the global-route estimates. The ingress inputs then read 5 to 11 ps
  better in the repair than in the final report, which ended at -5.4 ps at
  FF. Both levels now read the constraints again on the extracted wires
  before the repair. This brought the hold buffers to their true count.

A further build then failed sign-off's electrical check on the test mode's
net, which runs from its pin in the north-west to the reset logic in the
north-east: one repeater stood in the spine and the next in the north-east
corner, and the 405 um of wire between them, routed on M6 above the north
slices, read 226 ps at SS (376 ps on sign-off's extraction). The routed
repair could not mend it, and setting B0's 90 ps as the limit for the slew
repair's session made it worse. The top now cuts every wire to 250 um after
placement, the nets of the ports under case analysis included
(``max_wire_length``), and the routed slew repair works inside the
constraints' own limits, so that the nets between 90 and 120 ps are left to
B0, as in release 1.1 (8 at SS in the final build).

The final build holds 9,606 hold buffers at the top, 6.8% of its cell area,
against 11,934 (8.6%) in release 1.1 and the release's aim of 5%. This
record first said that most of the routed repair's buffers went on the
data inputs of the ingress entries, fed straight from the ``ing*_data``
ports. That was read from part of the repair's log and is wrong: counted
by the endpoint that binds each buffer (``make recovery-table``), the
ingress units take 4,237 (2,135 on data inputs, 2,102 on scan inputs), the
egress merge registers behind the slices' outputs 3,133 and the ports 792
(runs record Top hold buffers: slice clock delay and chain order by
arrival). The aim of 5% is missed and stands in ``signoff/pending``.

At the top, leaving the early mending to the routed repair cost 755 hold
buffers and 2,989 cells, so the top keeps it: setup repair on placement and
global-route estimates pads only the ends that miss hold there, with no
margin. The top's hold buffers fell most with release 1.2's slice, whose
views moved its registers' clock by 6.5 ps at SS and whose port timing
changed with the restitched chains. The same script on two slices gave
7,139 and 2,983, so the top's figure depends on its placement as much as on
the repair (runs record Top clock distribution).

The top's trial on the global-route estimates added 7,597 buffers at 3 ps
on a database that already held the 2,493 of the early mending, where the
routed repair added 490. Global-route estimates read the top's hold far
worse than its extraction, so a trial count at the top is no estimate of
the routed count, only an upper bound.

B0's share
----------

B0 repairs each endpoint to its target past 10 ps, which is 13 ps in the
slice and 9 ps at the top in A0's terms. The final reports of the release
1.2 builds count the A0 endpoints below those figures by class (scan
inputs, the loop's registers, other register data, and ports, banks and
clock gates). The slice has 3 under 13 ps at FF, all other data, and none
at SS. The top has none under 9 ps at either corner, and 14 scan inputs
under 13 ps at FF. Before the corrections above, at a margin of 3 ps, the
top had 376 scan inputs and 130 other data inputs under 9 ps at FF.

Half of B0's cap is 855 changes in the slice and 1,790 at the top. No class
comes near that, with B0's slew changes added, so A0 repairs every class to
its routed margin. The B0 configurations take their caps from these A0
counts: 5% of 34,208 cells (1,710) in the slice and 5% of 71,619 (3,580) at
the top.
