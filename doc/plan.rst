Artesian-SEQ plan
=================

Artesian-SEQ puts the messages of each producer stream back into sequence
order, between the feed-handler and NIC clusters of the processor and its
strategy tiles. Producer tiles stamp every 256-bit message with a stream
number and a 32-bit sequence number, and the NoC delivers the messages out of
order on three credit-based ingress links. The block stores each message in
its stream's window and releases every stream in order on three valid/ready
egress links. When a gap in a stream lasts longer than its timeout, the block
asks the NIC for the missing range on a 64-bit retransmit link. It runs at
850 MHz in ASAP7 and sustains three messages a cycle each way, or 2.55 Gmsg/s.

The block is built as six identical hardened slices (``seq_slice``, instances
``u_slice_0`` to ``u_slice_5``) and a top level (``seq_top``). Each slice owns
a fixed set of streams and holds their windows in four 64x256 SRAM banks. The
top steers the ingress links to the slices, merges the slices in pairs onto
the egress links, arbitrates the retransmit requests and holds the APB3
registers. What you see at the ports and registers, and the outcome of every
case in which two requests meet, is given in the interface specification.
This plan describes the pipelines, sizes, floorplan and clocking behind it.

Sizes
-----

You set the size with ``STREAMS``, the number of streams per slice, in the
package ``seq_pkg``. It can be 8, 16 or 32, and a stream then has
``SLOTS = 256 / STREAMS`` slots. A slice always holds 256 slots of 256 bits,
so only the per-stream flops and the release arbiter change with
``STREAMS``. Synthesis counted the cells at each value before the outline was
frozen, and ``STREAMS`` is 8, the value whose counts come nearest the
estimates of 25,000 cells a slice and about 20,000 at the top (design review,
R11). Each stream therefore has a window of 32 messages, and the block serves
48 global streams.

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - ``SLOTS``
     - slice cells
     - top cells
     - synthesized total
     - placed total
   * - 8
     - 32
     - 26,620
     - 39,765
     - 199,485
     - 259,824
   * - 16
     - 16
     - 30,810
     - 40,488
     - 225,348
     - 295,283
   * - 32
     - 8
     - 39,750
     - 40,477
     - 278,977
     - not placed

The slice counts include the four banks, and the top counts take each slice
as one hardened block. A total is the top and six slices. The top hardly
changes with ``STREAMS``, because its storage does not depend on it (14,880
registers at every value).

The placed totals count the cells before the clock tree and the routed
repair. The routed block is larger.

Routed size
~~~~~~~~~~~

The routed block at ``STREAMS`` = 8 holds 312,634 standard cells, 40,601 in
each slice and 69,028 at the top, against the estimate of about 165,000
(25,000 a slice and 14,500 at the top). These counts take every standard cell
of the final netlists, buffers, clock tree and ties included. They leave out
the 24 banks, the six slice instances, the tap cells (1,887 in each slice and
6,668 at the top, 17,990 in all) and the fillers. With the taps the block
holds 330,624 cells. No cell was added to reach a size, and none was left
out to meet the estimate.

The tables below come from the synthesized netlists and the final layouts of
the signed-off build. Registers and clock gates belong to the unit that their
names give. An inverter that reads a register's output belongs to that
register's unit. Any other cell is shared equally among the units whose
registers or pins it feeds. The routed column counts the cells that layout
added in the same way, apart from the clock tree.

.. list-table:: Slice cells by unit
   :header-rows: 1

   * - unit
     - registers
     - inverters on register outputs
     - other logic and clock gates
     - synthesized
     - routed
   * - input queue (``u_input``)
     - 1,800
     - 1,785
     - 1,365
     - 4,950
     - 7,949
   * - write buffer (``u_write_buffer``)
     - 2,404
     - 354
     - 1,588
     - 4,346
     - 7,353
   * - selects into the bank pins (``u_banks``)
     - 6
     - 14
     - 5,839
     - 5,859
     - 9,812
   * - window check (``u_window``)
     - 532
     - 530
     - 2,135
     - 3,197
     - 4,188
   * - release (``u_release``)
     - 528
     - 383
     - 2,399
     - 3,310
     - 3,851
   * - output register and FIFO (``u_output``)
     - 771
     - 771
     - 1,079
     - 2,621
     - 3,684
   * - gap timers and requests (``u_gap``)
     - 260
     - 145
     - 1,746
     - 2,151
     - 2,451
   * - reset and configuration registers
     - 57
     - 51
     - 46
     - 154
     - 429
   * - logic at the output pins
     - 0
     - 0
     - 28
     - 28
     - 426
   * - clock tree
     -
     -
     -
     - 0
     - 458
   * - slice
     - 6,358
     - 4,033
     - 16,225
     - 26,616
     - 40,601

.. list-table:: Top cells by unit
   :header-rows: 1

   * - unit
     - registers
     - inverters on register outputs
     - other logic and clock gates
     - synthesized
     - routed
   * - ingress buffers, three links
     - 9,099
     - 1,276
     - 9,546
     - 19,921
     - 28,377
   * - 3:1 selects at the slices' insert pins
     - 0
     - 0
     - 1,538
     - 1,538
     - 7,789
   * - merge
     - 1,551
     - 1,543
     - 1,690
     - 4,784
     - 7,804
   * - relay
     - 771
     - 771
     - 11
     - 1,553
     - 2,387
   * - egress skid buffers
     - 1,545
     - 1,546
     - 815
     - 3,906
     - 8,539
   * - retransmit arbiter and output stage
     - 533
     - 520
     - 763
     - 1,816
     - 3,700
   * - registers and counters
     - 1,233
     - 1,139
     - 3,913
     - 6,285
     - 7,289
   * - APB front end
     - 82
     - 81
     - 87
     - 250
     - 649
   * - dispatcher
     - 51
     - 86
     - 253
     - 390
     - 428
   * - reset, initial credits and scan pins
     - 15
     - 13
     - 16
     - 44
     - 251
   * - clock tree
     -
     -
     -
     - 0
     - 1,815
   * - top
     - 14,880
     - 6,975
     - 18,632
     - 40,487
     - 69,028

The routed column of the 3:1 selects holds the repeaters of the broadcast
bus, and that of the ingress buffers the repeaters from the ingress pins to
the buffer entries, because that is where those wires end.

.. list-table:: Cells by cause
   :header-rows: 1

   * - cause
     - each slice
     - top
     - block
   * - registers
     - 6,358
     - 14,880
     - 53,028
   * - inverters on register outputs
     - 4,033
     - 6,975
     - 31,173
   * - other synthesized logic and clock gates
     - 16,225
     - 18,632
     - 115,982
   * - hold buffers
     - 6,272
     - 5,109
     - 42,741
   * - repeaters of the spine buses
     -
     - 13,685
     - 13,685
   * - repair buffers on the bank pins
     - 4,455
     -
     - 26,730
   * - other repair buffers, ``scan_en`` trees included
     - 2,593
     - 7,083
     - 22,641
   * - port buffers
     - 570
     - 886
     - 4,306
   * - clock tree
     - 458
     - 1,815
     - 4,563
   * - ties on constant outputs
     - 23
     -
     - 138
   * - synthesized cells that repair removed or rebuilt, net
     - -386
     - -37
     - -2,353
   * - routed total
     - 40,601
     - 69,028
     - 312,634
   * - tap cells, not in the total
     - 1,887
     - 6,668
     - 17,990

Three causes account for most of the difference from the estimate. Every
ASAP7 flop has only an inverted output and synthesis keeps each register's
polarity, so 4,033 inverters in a slice and 6,975 at the top read a
register's output. That is 63% and 47% of the registers rather than one
each, since the ingress entries (1,276 inverters for 9,099 registers) and the
write buffer (354 for 2,404) mostly feed their read selects without one.
Without these inverters a slice would come to 22,583 cells, below its
estimate, while the top's registers alone pass its estimate.

Hold repair adds 6,272 buffers to each slice and 5,109 to the top. In the
slice 4,502 of them sit on scan paths between neighbouring flops, 716 behind
the insert and configuration pins and 519 on the bank pins. At the top 2,245
sit on scan paths, 2,219 in the egress stages and 644 behind the ingress
pins.

Repair buffers are the third cause. In each slice 4,455 of its 7,048 fan the
write data, addresses and enables out to the four banks in their two stacks.
At the top 13,685 of 20,768 repeat the spine buses (6,192 on the ingress
broadcast bus, 4,843 on the egress buses, 1,735 on the retransmit requests
and 915 on the configuration and event wires), and 3,470 more fan each
ingress pin out to the ten entries of its buffer. The ``scan_en`` trees take
149 buffers in a slice and 855 at the top.

The plan's size is therefore about 40,600 cells a slice and 69,000 at the
top, about 312,600 in all. The cell count is not a target of the
specification, and the design is neither padded nor cut to meet the estimate
(design review, R23).

Function
--------

Bits 31:0 of a message hold its sequence number, bits 39:32 its global stream
number and bits 255:40 a payload that the block carries unchanged. Slice ``k``
owns global streams ``k*STREAMS`` to ``k*STREAMS + STREAMS - 1``. The top drops
and counts a message for an unknown stream and returns its credit.

The slice judges each message by its offset from the stream's expected
sequence number, modulo 2^32. It accepts the message, or drops and counts it
as a duplicate, a window drop or a late drop, as the interface specification
gives in its section Normal operation. Accepted messages leave in sequence
order, one stream after another, on the egress link of the slice's pair.

Slice pipeline
--------------

A message passes the slice in the stages below. The cycle numbers are those of
the latency table further down, which counts from the ingress pins.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - port register
     - 3
     - captures ``ins_valid`` and ``ins_data`` at the pins
   * - input queue
     - (none when empty)
     - six entries, fall-through, issues the oldest message unless the write
       buffer holds six or more entries
   * - window check (W)
     - 4
     - offset against the forwarded expected number, forwarded slot valid,
       outcome, record of drops beyond the window
   * - commit (C)
     - 5
     - sets the valid bit and ``head_ready``, writes the bank or the write
       buffer
   * - release
     - 6
     - round-robin grant over ``head_ready``, bank address to the SRAM, valid
       bit cleared, expected number advanced
   * - output
     - 7
     - read mux of the four banks and the bypasses into the output FIFO,
       whose head register drives ``rel_valid`` and ``rel_data``

The window check takes the local stream from ``ins_data[32+LOCAL_BITS-1:32]``.
It forwards the release of the current cycle into the stream's expected number
and the accepted insert in C into the slot's valid bit, and it judges against
an empty window when a restart of the stream is applied in the same cycle. A
copy one or two cycles behind its original is therefore judged as if the
original had completed, and no insert is ever written into a slot that holds
a message (design review, R2). The slot released in the judging cycle counts
as free, so the message ``SLOTS`` ahead of the released one is accepted into
it. The bank reads the released message at the end of that cycle and C
writes the new one a cycle later, and a release taken from the write buffer
retires its entry at once, so the read always comes first (design review,
F1). A window drop
updates the stream's highest sequence number dropped beyond the window and
sets its drop flag.

Slots are interleaved on the low sequence bits. The bank is ``seq[1:0]`` and
the bank address is ``{local stream, seq[SLOT_BITS-1:2]}``, which is 6 bits
for every value of ``STREAMS``. Each bank is single-ported. In every cycle a
bank serves the release read first, then the oldest write-buffer entry for
that bank, then the insert in C. Several banks can be written in one cycle,
and writes to one bank keep their order. An insert whose bank is taken waits
in the write buffer, whose entries hold bank, bank address, local stream and
data. The valid bit is set in C whatever the bank does.

The release loop closes in one cycle. Each stream has a registered
``head_ready`` bit. Its next value is selected by the stream's grant from two
bits computed in parallel from registers, the validity of the next slot and
of the current head slot. Both include the insert in C and exclude the slot
released in this cycle. The round-robin arbiter and this 2:1 select are the
whole loop. The granted stream's bank address (bank ``expected[1:0]``) goes
to its SRAM in the same cycle. The arbiter grants only while the output FIFO
has room for every release in flight. When the released slot's data still
waits in the write buffer, the newest matching entry is captured into a
bypass register and the bank can stay idle.

Each stream has a 16-bit gap timer. It counts while the head slot is empty and
either a later slot of the window is valid or the drop flag is set with a
dropped sequence number that the stream has not yet released. A release does
not clear the drop record, so a stream whose last message was dropped while
its window was still draining recovers (design review, R12). When the timer
reaches ``cfg_timeout`` it marks the stream's request as pending and starts
again. A request sender picks pending streams round-robin while the slice
holds its request credit, computes the count over a few cycles off the release
loop, and sends ``rtq_valid`` for one cycle. The sender drops a request whose
stream is restarted while the request is being prepared.

A restart is registered at the pins and applied in the next cycle, cycle R of
the interface specification (section Restart). It discards the stream's insert
in C and its write-buffer entries, clears its valid bits, ``head_ready``,
timer, drop flag and pending request, and sets its expected number.

The slice registers ``rst_n`` once and resets its control state from that
register. The 256-bit entries have no reset.

Top pipeline
------------

Each ingress link writes its messages straight from the pins into a buffer of
ten entries. The free entry chosen in the cycle before captures the link in
every cycle, and it counts as written only when the message belongs to a
known stream, so each entry's clock-gate enable comes from a flop and not
from the pins (design review, R21). The dispatcher matches links to slices in every cycle. It gives
each slice at most one message and takes at most one from each link, and the
links take turns at first choice. A link sends its oldest message for a slice
that has an insert credit and is not taken in this cycle, so a busy slice
never blocks messages for the others, and messages of one link for one slice
keep their order. The top holds six insert credits for each slice from reset
on. It returns one ingress credit, as a one-cycle pulse from a flop, for each
message that leaves a buffer and for each unknown-stream message, and keeps a
count when two fall due in one cycle. After reset it sends the ten initial
credits in ten consecutive cycles.

The chosen messages drive a registered 768-bit broadcast bus. At each slice a
3:1 select, driven by the dispatcher's registered grant, feeds the slice's
port register.

The two slices of a column form a pair (0 and 3, 1 and 4, 2 and 5), and pair
``j`` drives egress link ``j``. The merge stage sits in the spine between the
two slices' pins. It takes one message a cycle from either slice, alternately
when both have one, and passes it through one relay stage to a two-entry skid
buffer at the east pins, which registers ``egrN_ready``.

Each slice's retransmit request enters a holding register of its own, where
the top adds ``k*STREAMS`` to bits 39:32. A round-robin arbiter moves one
request a cycle into the retransmit link's output stage, a two-entry skid
buffer that drives the north pins, starting with the slice after the one
moved last. The top returns ``rtq_credit`` to the slice in the cycle after its
request leaves the holding register.

The APB3 front end runs on ``pclk``. It samples ``paddr``, ``pwrite`` and
``pwdata`` into holding registers and raises a request, which the core domain
sees through a two-flop synchronizer. The core performs the access once,
stores read data and error, and raises an acknowledge, which returns through a
second synchronizer. The front end then completes the access with ``pready``,
drops its request, and starts no new one until it sees the acknowledge low.
The core also sees ``presetn`` through a synchronizer of its own, and takes
requests only once the APB domain is out of reset and the request has been
seen low since. A request that the front end powered up with, over holding
registers that have no reset, is then never performed, whichever reset ends
first (design review, F2). The registers live in the core domain. ``GAP_TIMEOUT`` reaches every slice
through register stages of equal depth, and a restart goes only to the slice
that owns the stream. The slices' event pulses are registered once in the top
before they are counted.

Latency
-------

An in-order message must leave the egress pins at most 13 core cycles after it
enters, as the interface specification counts it (section Latency). The plan
uses 10 and leaves 3 for timing fixes. Each row names the register that is
loaded at the end of the cycle, and the edge that ends cycle 1 samples
``ingN_valid``.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - stage
   * - 1
     - west port region
     - ingress buffer entry, written from the pins
   * - 2
     - west port region
     - dispatch and buffer read, broadcast bus register
   * - 3
     - spine and slice
     - broadcast wire, 3:1 select, slice port register
   * - 4
     - slice
     - window check
   * - 5
     - slice
     - bank write, valid bit and ``head_ready``
   * - 6
     - slice
     - arbitration and SRAM read
   * - 7
     - slice
     - read mux, output register and FIFO
   * - 8
     - spine
     - merge register
   * - 9
     - spine
     - relay register
   * - 10
     - east port region
     - egress skid buffer, which drives ``egrN_valid``

With ``egrN_ready`` high, the message moves at the end of cycle 11, which is
10 cycles after the edge that sampled it. An in-order message whose slot is
the head flows from C straight to a grant in the next cycle, because C sets
``head_ready``.

Buffer depths
-------------

Every buffer is sized from the loop that fills it while its stop signal
travels back.

.. list-table::
   :header-rows: 1

   * - buffer
     - entries
     - loop that sets it
   * - slice input queue
     - 6
     - insert credit loop of about 5 cycles
   * - write buffer
     - 8, stops the queue at 6
     - two inserts past the credit point, bank-conflict bursts
   * - output FIFO
     - 3
     - releases in flight while the arbiter decides
   * - ingress buffer, each link
     - 10
     - about 4 credits in transit, 6 candidates
   * - merge, relay and egress skid buffer
     - 2 each
     - registered ready
   * - retransmit holding register
     - 1 per slice
     - one request credit per slice
   * - retransmit skid buffer
     - 2
     - registered ``rtx_ready``
   * - APB holding registers
     - 1 access
     - four-phase handshake

Slice input queue
~~~~~~~~~~~~~~~~~

The top spends an insert credit when it dispatches a message in cycle 2. The
message reaches the port register in cycle 3, and leaves for the window check
in cycle 4 at the earliest, when the slice registers its credit pulse. The
pulse crosses the spine into the dispatcher's register in cycle 5 and is
counted in cycle 6, so the credit can be spent again in cycle 7, five cycles
after it was spent. Five credits keep a slice busy in every cycle, and the
sixth allows for one more register on the return path across the spine. Every
message between the dispatcher and the window check holds a credit, so the six
entries never overflow (design review, R4).

Write buffer
~~~~~~~~~~~~

The queue issues from the registered count of the write buffer, and only
while that count is five or less. The insert that it issues reaches the buffer
from C one cycle later, and the buffer gains at most one entry a cycle, so the
buffer holds at most six entries when it arrives and seven after it. Seven
entries hold them, and the stopped queue returns no more credits, so nothing
else arrives. A full buffer therefore stalls the top and never loses a message
(design review, R3). Releases up to 1.1 had an eighth entry, which was never
allocated and was removed in 1.2 (design review, R28).

The stop point sets the throughput. With one insert and one release in every
cycle and random banks, an insert meets the release's bank in a quarter of
the cycles, and the buffer drains into the three free banks. A buffer of four
entries that stops at two loses over 2% of insert cycles, against the 0.04%
that 2.55 Gmsg/s allows (design review, R14). A simulation of the buffer
alone, with random banks, finds the eight-entry buffer at two entries or fewer
in 99% of cycles and at six about once in 100,000 cycles, so the stop at six
costs far less than the allowance. Any entry whose bank is free is written,
oldest first within a bank.

Output FIFO
~~~~~~~~~~~

A release granted in cycle 6 reaches the FIFO at the end of cycle 7. The
arbiter sees the FIFO's registered count and not the ``rel_ready`` of the
current cycle, which would lengthen the release loop. A grant therefore needs
room for itself, for the release granted in the cycle before, and for the head
entry that may not leave. With three entries the slice releases in every
cycle while ``rel_ready`` stays high. With two it would release every other
cycle.

Ingress buffers
~~~~~~~~~~~~~~~

An entry freed by the dispatcher is refilled only after the credit pulse,
the sender's count and output register, and the write into the buffer, so
about four of a link's credits are in transit at full rate and ten entries
leave about six candidates for the dispatcher (design review, R5).

The target leaves 3 - 2.55 x 1.176 = 0.0012 messages a cycle for losses. With
streams spread at random, the link that chooses last finds all six candidates
on the two slices already taken in about (1/3)^6 = 0.14% of cycles, which
costs about 0.0014 messages a cycle. The margin therefore rests on the
sender's credit loop. A simulation of the dispatcher alone, with random
streams, loses about 0.0016 messages a cycle with four credits in transit
(2.5496 Gmsg/s, just short of the target), 0.0006 with three (2.5505 Gmsg/s)
and 0.005 with five. The workload run measures it with the testbench's own
sender, and counts the cycles in which a link held a message and sent none.

Egress stages
~~~~~~~~~~~~~

A valid/ready stage whose ready is driven from a flop must take the message
that the stage behind launched before it saw ready fall. The merge stage, the
relay and the skid buffer at the pins each register the ready that they pass
back, so each holds two entries. With one entry such a stage would accept only
every other cycle. ``rel_ready`` to each slice comes from the merge stage's
flop.

Retransmit requests
~~~~~~~~~~~~~~~~~~~

A slice sends a request as a one-cycle ``rtq_valid`` only while it holds its
single request credit, and the credit returns only after the request has left
its holding register. One holding register per slice is therefore enough, and
a request is never sent twice or lost (design review, R6). The output stage
holds two entries because it registers ``rtx_ready``.

APB handshake
~~~~~~~~~~~~~

The master cannot start an access before the previous one has completed, and
the front end raises no new request until the acknowledge has returned low.
One holding register for address, data and direction, and one for read data
and error on the core side, are therefore enough. The holding registers keep
their value from the sample until the acknowledge returns. The core reads
them only after the request has passed its synchronizer, so they have settled
within the one-period bound of the crossing. They have no reset (design
review, R15).

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of about 1.4:1 at 50% utilization, macros included.
Its outline was fixed from the trial synthesis at ``STREAMS`` = 8 and checked
in the trial layout.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis (26,620)
     - 4,018 um2
   * - scan flops, 6,358 x 0.0729 um2 over the plain flops
     - 464 um2
   * - SRAM, 4 x 33.25 x 46.8 um
     - 6,224 um2
   * - core area at 50%
     - 21,412 um2
   * - width, sqrt(21,412 x 1.4)
     - 173.1 um, 3,206 sites (173.12 um)
   * - height, 173.1 / 1.4
     - 123.7 um, taken to 449 rows (121.23 um)
   * - core as built
     - 173.12 x 121.23 um, 51.0%, 1.43:1
   * - outline, with the core 1.08 um inside it
     - 175.28 x 123.39 um

The row count is of the form 16n + 1, so that the lower banks mirror the
upper ones about mid-height within 0.1 um while every bank pin stays on an M4
track. The placed slice fills 55% of its core, banks, buffers and taps
included.

The fakeram macro has all its pins on one 46.8 um edge, on M4. The read data
pins fill the 12.3 um nearest one corner, the write data pins lie 19.5 to
31.8 um from it, and the address and control pins near the far end. The banks
stand in two stacks of two, against the west and east edges, with their pin
edges facing a central datapath column 106.6 um wide. Each stack is centred
on the slice's mid-height, and its lower macro is mirrored so that the read
fields of both macros meet at the joint. The two macros of a stack stand
1.8 um apart, the least gap at which the pins of both lie on M4 tracks. The
four read fields then lie side by side around the centre of the slice, where
the read mux and the output register are placed, and the write-data register
fans out from the same column. Positions below are in um from the south-west
corner of the slice's outline, as drawn for the south row.

.. list-table::
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - west stack, upper
     - 1.08 to 34.33
     - 62.64 to 109.44
     - FN
   * - west stack, lower
     - 1.08 to 34.33
     - 14.04 to 60.84
     - S
   * - east stack, upper
     - 140.94 to 174.19
     - 62.64 to 109.44
     - N
   * - east stack, lower
     - 140.94 to 174.19
     - 14.04 to 60.84
     - FS

The read fields then span 48.5 to 74.9 um, the write fields 29.0 to 41.3 um
and 82.2 to 94.4 um, all symmetric about the mid-height of 61.7 um. The port
registers lie along the north edge, in the 12.9 um band above the stacks and
at the top of the central column.

The slice routes on M1 to M6. One third of its M6 tracks is blocked for the
top's ingress bus, in two bands symmetric about mid-height so that both
orientations leave the top the same tracks. The bands avoid the read and write
fields, where the macro pins fill every M4 track and the slice needs M6 for
its own horizontal wiring.

.. list-table::
   :header-rows: 1

   * - M6 band
     - y
     - tracks (64 nm)
   * - lower
     - 8.09 to 28.70
     - 322
   * - upper
     - 94.69 to 115.30
     - 322
   * - total
     - 41.2 um of 123.39 um
     - 644 of 1,928 (33.4%)

The slice has 651 pins, all on the north edge on M5 (48 nm, 3,651 tracks over
175.28 um). They stand on every fourth track (0.192 um) from 25.3 to
150.1 um, in the order of the interface specification's Slice ports table
from west to east, so the ingress pins face their 3:1 select and the release
pins face the merge in the spine. The north row uses the slice mirrored about
the x axis, which keeps that order and puts its pins on the edge that faces
the spine.

.. list-table::
   :header-rows: 1

   * - slice pins
     - count
   * - ``clk``, ``rst_n``
     - 2
   * - insert, ``ins_*``
     - 258
   * - release, ``rel_*``
     - 258
   * - retransmit, ``rtq_*``
     - 66
   * - configuration, ``cfg_*``
     - 54
   * - events, ``evt_*``
     - 4
   * - test, ``scan_*``
     - 9
   * - total
     - 651

Top
~~~

The top places two rows of three slices around a horizontal spine, which holds
the top's logic. The spine widens at the west end into a port region for the
ingress pins, buffers and bus register, and at the east end into one for the
egress skid buffers. Slices 0, 1 and 2 form the north row from west to east,
and slices 3, 4 and 5 the south row, so each pair shares a column.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - west port region
     - 0 to 20.3
     - 0 to 310.2
   * - south row, slices 3, 4 and 5, as drawn
     - 20.3 to 195.6, 207.4 to 382.6, 394.4 to 569.7
     - 1.6 to 125.0
   * - spine
     - 20.3 to 569.7
     - 125.0 to 185.2
   * - north row, slices 0, 1 and 2, mirrored
     - 20.3 to 195.6, 207.4 to 382.6, 394.4 to 569.7
     - 185.2 to 308.6
   * - channels
     - 195.6 to 207.4, 382.6 to 394.4
     - 1.6 to 125.0, 185.2 to 308.6
   * - east port region
     - 569.7 to 581.7
     - 0 to 310.2

The die is 581.7 x 310.2 um (20.3 + 3 x 175.3 + 2 x 11.8 + 12.0 across, and
2 x 123.4 + 60.2 with 1.6 um margins up). The west port region and the
channels are rounded up so that the slice origins lie on a 0.432 um grid, on
which every slice pin meets a top M5 track. The top routes to M7. Both
outlines were fixed from the trial layout.

The spine is sized by the egress and ingress buses together. East of the last
merge it carries all three egress links (3 x 258 = 774 wires), and the ingress
bus (771 wires) runs beside them, because it is repeated in the spine. M4
(48 nm) and M6 (64 nm) give 36.5 tracks per um of spine height, so 1,545 wires
at 75% use need 1,545 / (0.75 x 36.5) = 56.4 um. The 60.2 um spine (about
2,200 tracks, 1,650 at 75%) leaves the rest for the credit, request,
configuration and event wires, the top's own logic and the power straps. West
of the last merge the egress load falls to 516 and then 258 wires (design
review, R9 and R20).

The ingress bus (771 nets with the links' valid bits) can run over both rows
on the slices' reserved M6 tracks, 1,288 in the four bands of a column, and
drop to the spine on M7, 385 wires for each row out of 2,738 M7 tracks over a
slice. The top can place no repeater over a slice or in a channel, so the bus
is repeated in the spine, and its wires stay there. With the 36.2 um spine of
the trial layout, the global route left 8,668 gcell edges over capacity and
detailed routing stopped near 39,000 violations. The 60.2 um spine is used up
to 74% on M4 and 67% on M6 across a cut line, and routes without violations
(top_route_2 in runs/). The reserved M6 bands over the slices stay almost
unused, and remain free for an ECO (section Reserved M6 bands below).

The west port region holds the three ingress buffers (7,680 flops, about
2,800 um2 as SDFHx1), their selects and the bus register, about 3,500 um2 in
all. The east port region holds the three skid buffers (1,536 flops with
their selects, about 700 um2). The trial layout places part of the ingress
logic in the spine, and leaves the west region at 43.0% row utilization, the
spine at 47.3% and the east region at 27.5%, so both regions keep their
planned widths. In the east region the egress wires fan out from the spine
to their pins over M3, M5 and M7, which give 770 vertical tracks, so the 387
wires that turn north and as many turning south use about half.

The channels are 11.8 um wide, within the 12 um that the specification
allows, and hold wires only. They have no rows, and placement is blocked over
each row of slices together with its channels, so that the top's cells stay
in the spine and the port regions. A repeater placed high in a channel, away
from the spine, drives a wire that crosses a whole slice, where no further
buffer can stand (design review, R18).

.. list-table::
   :header-rows: 1

   * - top edge
     - pins
     - layer
     - tracks on the edge
     - placement
   * - west
     - 774 (ingress)
     - M4
     - 5,962
     - every seventh track over 90% of the edge, beside their buffers, with
       the valid, credit and stream-number pins at the spine's height
   * - east
     - 774 (egress)
     - M4
     - 5,962
     - every fourth track over about 150 um, centred on the spine
   * - north
     - 171 (retransmit 66, APB 81, clocks and resets 4, test 20)
     - M5
     - 12,119
     - every second track, over the north ends of the two port regions
   * - south
     - 0
     -
     -
     -

The stream number (bits 39:32) of each link feeds the dispatcher's slice
decode in the first cycle, so its pins stand at the spine's height with the
valid and credit pins and not among the data bits. The north pins stand where
the port regions' rows reach the die edge, so that every pin has a buffer
beside it (design review, R19). The retransmit pins and the test pins other
than chain 8's (84 pins) are over the west region. The clock, reset and APB
pins are over the east region with the pins of chain 8, which threads the
APB domain's flops (87 pins).

The APB front end stands beside its pins in the east port region. The
configuration registers hold one copy for each slice, and each copy is placed
near its slice's pins. The retransmit arbiter and its output stage sit in the
middle of the spine, by column 1.

Reserved M6 bands
~~~~~~~~~~~~~~~~~

Each slice keeps 644 of its 1,928 M6 tracks free for the top, in the two
bands of the slice floorplan, so that the ingress bus could run over the
rows. The bus runs in the spine instead, because its repeaters can stand only
there, and the spine grew from the 36.2 um of the trial layout to 60.2 um to
hold it beside the egress buses (design review, R20). The counts below are
taken from the routed slice and the routed top of the signed-off build.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top wires in the bands of one slice, most across any vertical cut
     - 0 to 127 of 644 tracks (19.7%, at the east edge of slice 2)
   * - the same, mean over the slice's width
     - 0 to 17.2 tracks (2.7% at most)
   * - top wire in the bands of all six slices
     - 9,338 um, 1.4% of the bands' track length
   * - slice M6 wire outside the bands, most across any vertical cut
     - 603 of 1,283 tracks (47.0%, mean 22.6%)
   * - slice gcell edges over the router's adjusted capacity
     - 163, all between 49.3 and 75.0 um from the slice's south edge, none in
       or beside a band
   * - die area of the spine's growth, 24.0 x 581.7 um
     - 13,961 um2, 7.7% of the 180,474 um2 die

The top's wires crowd the bands most at the west end of column 0 and the east
end of column 2, where they turn toward the port regions. Away from the outer
20 um of the rows no cut carries more than 56 (8.7%). The bands cost the slice
nothing that these figures show. Its own M6 wiring fits in the other two
thirds of the tracks with room to spare, its congestion lies around the read
fields in the middle, and placement under the bands is not blocked. The
slice's outline is set by the 50% utilization, so releasing the bands alone
would not shrink it. What the choice costs is the spine's extra 24 um.

The reservation is the first candidate for area recovery in a later
derivative. If the top's ingress bus used the bands, which needs repeater
sites inside the slices under them, the spine could return toward the
36.2 um of the trial layout. This was neither tried nor estimated further,
and A0 and B0 keep both outlines and the bands as they are (design review,
R25).

Slice port budgets
------------------

The slice's port budgets follow from the top's floorplan. Each budget is the
time outside the slice, counted from the mean clock arrival at the slice's
registers, as sign-off counts port budgets. It adds the top's launch or
capture time, the repeated wire between the top's register and the slice pin,
any select on the way, and 100 ps for the skew that the specification allows
between top and slice flops, and it is rounded up to the next 50 ps.

The figures are for the slow corner with LVT cells. A scan flop (SDFHx1) has
about 80 ps from clock to output and 25 ps of setup. A 3:1 select (AO222)
costs about 70 ps and a 2:1 select (AO22) about 50 ps. A wire on M6 or M7
repeated with BUFx8 to BUFx12f costs about 0.4 to 0.5 ps/um with the
platform's layer resistance and capacitance. The budgets take 0.55 ps/um,
which covers the 5% derate and the spans over the slices, where the top can
place no repeater.

.. list-table::
   :header-rows: 1

   * - port group
     - dir
     - far end at the top
     - wire
     - outside (ps)
     - budget (ns)
     - left in the slice (ns)
   * - ``ins_valid``, ``ins_data``
     - in
     - bus register, west port region
     - 600 um
     - 80 + 330 + 70 + 100 = 580
     - 0.60
     - 0.541
   * - ``ins_credit``
     - out
     - credit register at the dispatcher
     - 480 um
     - 264 + 25 + 100 = 389
     - 0.40
     - 0.741
   * - ``rel_valid``, ``rel_data``
     - out
     - merge register
     - 100 um
     - 55 + 50 + 25 + 100 = 230
     - 0.25
     - 0.891
   * - ``rel_ready``
     - in
     - merge register
     - 100 um
     - 80 + 55 + 100 = 235
     - 0.25
     - 0.891
   * - ``rtq_valid``, ``rtq_data``
     - out
     - holding register
     - 100 um
     - 55 + 30 + 25 + 100 = 210
     - 0.25
     - 0.891
   * - ``rtq_credit``
     - in
     - holding register
     - 100 um
     - 80 + 55 + 100 = 235
     - 0.25
     - 0.891
   * - ``cfg_*``
     - in
     - the slice's configuration register in the spine
     - 300 um
     - 80 + 165 + 100 = 345
     - 0.35
     - 0.791
   * - ``evt_*``
     - out
     - event register at the counters
     - 300 um
     - 165 + 25 + 100 = 290
     - 0.30
     - 0.841
   * - ``rst_n``
     - in
     - the slice's reset register in the spine
     - 50 um
     - 80 + 28 + 100 = 208
     - 0.25
     - 0.891
   * - ``scan_in``, ``scan_out`` in ``func``
     - in, out
     - as for the release
     -
     -
     - 0.25
     - 0.891
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - in, out
     - the top's chain segments
     -
     -
     - 3.0
     - 6.965

The slice keeps the period less the budget and the 35 ps setup uncertainty.
The 600 um of the ingress path cover the bus from the west port region to the
ingress pins of column 2 (about 450 um), the way into the spine and an
allowance for detours. They also leave room for a drop on M7 from an M6 band,
which the trial layout did not need. The 30 ps on the request path is the
addition of ``k*STREAMS``. Every minimum delay is 0 ns.

The timer checks a scan flop's scan input whatever ``scan_en`` holds, and the
last flop of each chain also serves the function, so the scan pins carry the
release budget in ``func`` mode as well. In ``shift`` mode the 10 ns period
leaves both levels ample time.

Power
-----

The limit on static drop is 3% per rail, 21 mV at the typical corner's 0.7 V.
The drops of the two levels add, so the limit is split into 0.75% (5.25 mV)
inside a slice and 2.25% (15.75 mV) at the top, which carries the whole die's
current to the slices' pins. Each SRAM counts 5 mW at full load, or 7.1 mA,
which gives 28.6 mA of bank current per slice and 171 mA for the 24 banks.

The slice grid uses M1 rails and M5 and M6 straps, with its supply pins on M6.
Its M6 straps stay outside the reservation bands. The top adds M7, M8 and M9
straps, connects M7 to the slices' M6 pins, and is fed at points on M9 that
stand for the chip's bumps. M9 is thin, so each bump is modelled by several
points on the straps under its pad, not by one.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``clk``
     - 1.176 ns
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

The two modes hold ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in
``shift``. ``test_mode`` is 0 in ``func`` and 1 in ``shift``.

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - B0
   * - setup uncertainty
     - 35 ps
     - 35 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - OCV, cells and nets, early and late
     - 5%
     - 5%
   * - setup corner
     - SS, 0.63 V, 100 C
     - SS
   * - hold corners
     - SS and FF (0.77 V, 0 C)
     - SS and FF
   * - maximum transition, data nets
     - 120 ps
     - 90 ps
   * - maximum transition, clock tree (project's, see Clock transition)
     - 80 ps
     - 80 ps, frozen
   * - clock skew within a slice
     - 80 ps
     - frozen
   * - clock skew between top and slice flops
     - 100 ps
     - frozen
   * - SLVT share of cells
     - at most 25%
     - at most 25%
   * - hold buffers, share of cell area per level
     - under 10%
     - under 10%

The top's I/O delays apply in ``func`` mode, in and out, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - delay
   * - ``ing*``
     - 530 ps
   * - ``egr*``
     - 470 ps
   * - ``rtx_*``
     - 590 ps
   * - APB3
     - 4.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 590 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - 4.0 ns, on ``apb_clk``

The scan pins are timed in ``func`` mode for the same reason as the slice's,
the core chains with the retransmit link's budget and chain 8 with the APB
budget. In ``shift`` mode every scan pin has 3.0 ns.

The slice's tree balances its flops and the SRAM clock pins together, with no
separate tree for the macros, because the banks' read data meets the bypass
registers at the output register. The top's tree brings its own flops to the
slices' insertion delay, so that top and slice flops stay within 100 ps, as
the section Top tree against the slices below describes.

Every path between the two clocks passes a two-flop synchronizer or is
sampled only after a synchronized request or acknowledge. These crossings, and
``rst_n`` and ``presetn`` into their synchronizers, are bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1.176 ns) with
``set_false_path -hold``. The bound keeps the APB holding registers, the
request and acknowledge and the read data within a cycle of their receiver,
well inside the two cycles that the synchronizer adds.

Clock transition
~~~~~~~~~~~~~~~~

B0 freezes A0's tree, and B0's sign-off holds every pin of a propagated tree
to the 90 ps data-net limit at SS, TT and FF, because its timer gives the
pins of a propagated clock the data-path limit. The 90 ps stands for the
lower-voltage bin's aging, which slows clock edges as much as data edges. No
B0 change may rebuild or repair the tree, so the tree that A0 builds must
already meet 90 ps, with some room.

Both levels' constraints therefore set ``set_max_transition -clock_path 80``
on every clock, in both modes of A0 and, by inheritance, of B0. The 80 ps
keeps 10 ps at SS, about 11% of the limit, for two effects that the tree
stage cannot see. The stages judge the tree on their own extraction, and
sign-off extracts the routed layout again. B0 then reroutes data nets beside
the frozen tree, which changes the coupling on its wires. The specification
gives no clock transition limit of its own, so 80 ps is the project's.

The tree stage aims at 45 ps on the register clock pins, but it judges the
tree's inner nets on placement estimates, which read a fifth of the routed
slew on the top's long branches (16 ps against 87 ps on one BUFx8 branch).
The global route stage therefore upsizes each tree buffer, one size a round,
until no clock pin that it drives reads over an aim on the routed estimates.
The aim is 70 ps in the slice. At the top it is 50 ps, because detailed
routing lengthens some long branches, which then read up to 16 ps more once
extracted. In the slice, no tree wire may run more than 80 um between two
cells, and each bank's clock feed gets relays at that spacing. A
wire-dominated edge grows with the square of the wire's length, so 80 um of
wire gives about 40 ps, plus the driving cell's own edge.

The top takes no such bound. At 80 um it added tree levels, which moved the
top's registers 75 ps later against the slices' and took the top-to-slice
skew to 100.4 ps, and at 110 um the skew was 90.5 ps at SS with hold at FF
down to 4.3 ps. Instead, the top's last chain flops are held in place during
the second placement (section Scan and clock gating), and at global route the
tree is upsized, evened out by skew, and upsized again. The upsized branches
arrive earlier, and without the evening the routed estimates placed 7,000
more hold buffers. Hold is then repaired once more on the extracted layout
after detailed routing, because the routed estimates read the ingress ports'
hold at FF up to 17 ps better than extraction.

The longest nets of the top's ungated trunk stay at 220 to 250 um behind
BUFx24 drivers, which no larger cell can mend. Sign-off's extraction reads
them up to 13 ps above the layout's own, and the worst, the input of
``clkbuf_9_3__f_clk``, reads 78.2 ps at SS in A0 and 78.3 ps in B0. The top
therefore keeps only 1.7 ps below the project's 80 ps, but 11.7 ps below
B0's 90 ps. A repeater in front of such a net's far pins, placed at global
route, moved whole branches and took the skew to over 500 ps, and the
router's own repair of long clock nets added BUFx3 repeaters and 126 ps of
insertion delay, so neither is used.

Release 1.0 had none of these steps. Its top tree ran 130 um of M6 from
``clkbuf_0__16902_`` (BUFx24) to a BUFx4 branch buffer, which read 101.9 ps
at SS, and the slice's longest bank feed, 158 um, read 89.8 ps at its relay
input.

The project's clock-slew check reads every pin of the tree (buffers, gates,
the slices' clock pins at the top, and register and bank clock pins) on
sign-off's extraction, in both modes at SS, TT and FF, at both levels of both
revisions, and fails ``make signoff`` above 80 ps.

Hold repair
~~~~~~~~~~~

Hold is repaired once at each level, after detailed routing, on the layout's
own extraction at SS and FF, and slew is repaired again behind it, inside
the constraints' own limits, so that the nets between 90 and 120 ps stay
for B0 as before. No margin then has to cover the difference between estimated and extracted wires, and
no hold buffer is placed on estimates that routing later proves wrong. Up to
release 1.1 both levels repaired hold on placement or global-route estimates
as well, 15 to 17 ps past the uncertainty, and the hold buffers took 8.6% of
cell area at each level.

The route stage extracts the routed wires and reads the constraints again
before the repair, because the port budgets count from the registers' mean
clock arrival, and on the estimates of the stage before they put the top's
ingress inputs 5 to 11 ps off at FF. The repair extracts every net exactly.

A0's repair aims past the 5 ps uncertainty by the sum of what can still move
an endpoint's hold after it:

.. list-table::
   :header-rows: 1

   * - term
     - slice
     - top
   * - uncertainty, in the constraints
     - 5 ps
     - 5 ps
   * - sign-off's extraction below the layout's, worst FF endpoint (final
       report against sign-off)
     - 0.3 ps in release 1.1 (14.2 against 13.9 ps)
     - 2.5 ps in release 1.1 (14.1 against 11.6 ps), 4.0 ps on the egress
       relays' outputs in release 1.2 (3.1 against -0.9 ps)
   * - loss of hold inside a slice in flat timing of the top
     - 4 to 6 ps
     -
   * - margin past the uncertainty (``routed_hold_margin``)
     - 7 ps
     - 9 ps (6 ps up to release 1.2)

The flat-timing check at FF therefore still finds at least 0.7 ps on a slice
endpoint that the repair left exactly at its aim. The top's first build of
release 1.2, repaired 3 ps past the uncertainty, missed sign-off's hold at
FF by 0.9 ps on 11 of those egress endpoints, so the top keeps 2 ps over
the largest difference measured.

B0 repairs each endpoint to its own target past its 10 ps uncertainty (8 ps
in the slice and 4 ps at the top, 22 ps on the top's paths from its input
ports, section B0 ECO), which is 13 and 9 ps in A0's terms. Every A0
endpoint below that needs a B0 change. The final reports
count those endpoints by class (scan input, the insert-and-release loop's
registers, other register data, and ports, banks and clock gates). Where a
class's count, with the B0 slew changes, would take more than half of B0's
cap, A0 repairs that class to B0's target instead. Release 1.2's counts are
in the runs record Release 1.2, and no class came near that share. On the
first A0 with spares, repaired at 6 ps, B0 had to add 3,772 cells against
a cap of 3,256, nearly all of them delays on the ingress entries' data
inputs from the ports. The top therefore repairs every endpoint 9 ps past
the uncertainty, B0's own target in A0's terms, and the paths from its
input ports 13 ps further (``routed_port_hold_extra``), so that A0 and
not B0 takes the ports' share. B0 then changed 831 cells of the top on the
working build of release 1.3.

A placed or globally routed layout shows no hold-buffer count any more. A
trial hold repair on the global-route estimates judges a layout before
detailed routing (``make slice-hold-trial`` and ``top-hold-trial``). It is
counted and not saved, and its count is read against the routed repair's by
the offset that the runs record gives.

Release 1.2's top holds 9,606 hold buffers, 6.8% of its cell area, against
the release's aim of 5%. By the endpoint that binds them, the ingress units
take 4,237 (2,135 data inputs, 2,102 scan inputs) and the egress merge
registers behind the slices' outputs 3,133: the tree puts the slices'
registers 25 to 44 ps before the top's mean at SS, and a restitched chain
crosses from earlier to later leaves. Three settings, off in release 1.2,
answer those causes: a delay cell in front of each slice's clock pin
(``slice_clock_delays``), the chains' leaves in bins of clock arrival with
the later bins first (``scan_leaf_order arrival``), and a further hold
margin on the ingress inputs in the routed repair
(``routed_port_hold_extra``), so that A0 and not B0 takes the ports'
share. The runs record Top hold buffers: slice clock delay and chain order
by arrival gives their trials, from 1.5% to 5.7% of cell area, and the
flat-timing misses of B0 that are still to be closed before a release can
use them.

Top tree against the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six slices' ``clk`` pins are sinks of the top's ``core_clk`` tree. The
tree builder reads each slice's insertion delay from the slice's timing view
and drives the pin that much early, so that the slices' registers, and not
their pins, are balanced against the top's registers. The views of the routed
slice of release 1.1 put its registers 232.2 to 268.2 ps after the pin at SS
(mean 249.2 ps) and 132.2 to 156.2 ps after it at FF (mean 145.3 ps), against
217.7 to 241.7 ps and 128.5 to 145.2 ps in release 1.0. The tree is
built from LVT buffers, BUFx4 to BUFx24 with a BUFx24 at the root, in clusters
of at most 24 sinks within 25 um, on clock wires estimated with M5's
resistance and capacitance, with a skew bound of 60 ps and a slew bound of
45 ps at the registers.

The target is the specification's 100 ps between top and slice flops. The
top's final report measures it at each corner as the largest distance between
a slice's mean register arrival (its pin arrival plus the view's mean) and
the earliest or latest top register. The project's skew check measures it on
the flat timing of both netlists, over the registers on both sides of every
slice pin, and fails ``make signoff`` above 100 ps.

.. list-table::
   :header-rows: 1

   * - build
     - top registers at SS
     - slice registers at SS
     - top to slice at SS
     - top to slice at FF
   * - release 1.0 top, at the clock tree on estimated wires
     - 613.3 to 646.0 ps
     - 617.3 to 623.1 ps
     - 28.7 ps
     -
   * - release 1.0 top, routed
     - 585.3 to 647.2 ps
     - 596.2 to 603.1 ps
     - 51.0 ps (50.5 ps flat)
     - 24.7 ps (23.7 ps flat)
   * - release 1.1 top, at the clock tree on estimated wires
     - 674.8 to 704.2 ps
     -
     -
     -
   * - release 1.1 top, routed, tree evened and upsized
     - 622.9 to 711.8 ps
     - 641.1 to 657.2 ps
     - 70.7 ps (55.2 ps flat)
     - 56.1 ps
   * - earlier route of the same pass
     - 608.7 to 713.8 ps
     - 610.5 to 638.5 ps
     - 103.3 ps
     - 58.5 ps
   * - earlier route of the same pass
     - 608.0 to 725.2 ps
     - 611.7 to 648.4 ps
     - 113.5 ps
     - 66.7 ps

Release 1.0's tree kept about 49 ps of margin at SS and 75 ps at FF, and
release 1.1's keeps 29.3 ps at SS and 43.9 ps at FF on the final report's
measure, 44.8 ps on the flat check's. The own skew check reads only the
registers on both sides of each slice pin, so it reads less than the final
report, which takes the farthest top register of all.

The two earlier routes used the same tree script and settings, but the RTL
before the change of design review R22, and so another synthesis and
placement. In all three routed builds the slices' registers sit 15 to 59 ps
before the top's mean. The difference lies in the top's own registers, which
spread over 105.1 and 117.2 ps after routing against 61.9 ps in the
signed-off build, and the top-to-slice figure follows the latest top
register. The tree builder holds its bound on estimated wires only, where the
signed-off top spread over 32.7 ps. Routing widened that spread by a
different amount for each placement, and the run logs do not show which
branches came out late in the earlier builds.

The tree is frozen from A0 on. B0 adds and moves data cells only, so it keeps
the signed-off tree, which its own sign-off and skew check measure again
(56.8 ps flat in release 1.1, 51.1 ps in release 1.0). A later derivative that places the top again must expect
anything from about 50 to 115 ps from the same script, and must rebalance the
tree until the skew check passes (design review, R24).

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage can bring the top's ``core_clk`` to its registers and
slices through a buffered trunk that it lays out from the floorplan, so that
the tree builder only adds the leaf trees below it. The stage finds the
``clk`` pin, the slice columns and the spine from the database, so the trunk
follows the floorplan if the outline moves. The setting
``clock_distribution`` chooses between this trunk (``trunk``) and the tree
builder's own tree from the pin (``stock``). Release 1.2 is built with the
stock tree, as release 1.1 was, for the reason given at the end of this
section.

The ``clk`` pin stands on the north edge over the east port region, at
x = 571.6 um. The trunk runs down the port region to the spine's centre
line (y = 155.1 um), west along the spine to the middle column
(x = 295.0 um), and splits there. Each of the three branches starts with a
buffer beside the split, so that the split net stays short. The east and west
branches run 187.1 um to the outer columns (x = 107.9 and 482.1 um). The
middle branch has the same stages and segment lengths, laid back and forth
beside the split, so every tap sits behind the same number of stages and the
same length of wire. Each tap buffer drives the column's two slice clock
pins and a register tap beside it, and the tree builder feeds the top's
registers and clock gates around the column from the register tap. A sink
belongs to the column whose centre is nearest.

.. list-table::
   :header-rows: 1

   * - part
     - length
     - stages
     - segment
   * - pin to spine, east port region
     - 154.9 um
     - 2
     - 77.4 um
   * - spine to the middle column
     - 276.6 um
     - 4
     - 69.2 um
   * - split to each tap
     - 187.1 um
     - 1 + 3
     - 62.4 um

Every trunk cell is a BUFx24 (LVT). Its output resistance, about 0.3 kOhm
from the slope of its SS transition table, is small against the 1.2 to
1.5 kOhm of a segment's wire, so a larger cell would not sharpen the edge,
while a smaller one would add its own edge to the wire's.

Segment length and slew
^^^^^^^^^^^^^^^^^^^^^^^

The trunk runs on M4 to M7 in the spine beside the egress and ingress buses.
You estimate a segment of length L with M5's values at SS, r = 19.3 Ohm/um
and c = 0.172 fF/um, and the BUFx24 input of 2.27 fF at its end. About half
of c is coupling to the neighbouring wires, and with bus wires switching on
both sides it counts twice, so the trunk takes c = 0.258 fF/um. The wire's
Elmore delay is tau = r L (c L / 2 + 2.27 fF), and the slew at the segment's
end is the root sum of squares of the driver's edge (24 ps) and 2.2 tau.

.. list-table::
   :header-rows: 1

   * - segment
     - tau
     - slew, derived
     - delay, derived
   * - 77.4 um
     - 18.3 ps
     - 46.9 ps
     - 42.6 ps
   * - 69.2 um
     - 15.0 ps
     - 40.7 ps
     - 40.3 ps
   * - 62.4 um
     - 12.4 ps
     - 36.4 ps
     - 38.6 ps
   * - 93.5 um
     - 25.9 ps
     - 61.8 ps
     - 47.8 ps

Sign-off's extraction read release 1.1's longest trunk net (245.8 um)
14 ps above the flow's own, so a segment must aim at about 56 ps on the
flow's figures to stay under 70 ps at sign-off. On the trunk's shorter
segments the difference is 0.4 to 5 ps. The derivation gives 56 ps at 88 um. Routed segments run
about 7% longer than their Manhattan length, and a trial spacing of 110 um
(93.5 um segments) read 76.6 ps on sign-off's extraction on the west branch,
where the ingress buses are densest. The stage therefore spaces the trunk's
buffers at most 80 um apart (``clock_trunk_spacing``).

Tap arrivals
^^^^^^^^^^^^

A stage delay is the BUFx24's own delay, about 30 ps at SS and 20 ps at FF
for these loads, plus 0.69 tau. Eleven stages lie between the pin and each
tap buffer's input: the root, two stages down, four along the spine, the
branch's first buffer and three branch stages. That gives about 429 ps at
SS and 317 ps at FF. The slices' registers follow their ``clk`` pin by the
mean insertion delay of their timing view, which the stages read from the
view's ``.latency`` file (255.7 ps at SS and 148.9 ps at FF for the slice
of release 1.2). The top's registers of a column must arrive as late. BUFx4
pad buffers (about 28 ps at SS each) in front of the register tap give that
delay on a path that all of the column's registers share, and where the
column's registers come later than its slices, the pads go in front of the
two slice pins instead. The leaf trees are built column by column, so their
insertion delays differ by the registers and gates that each column clocks.
The tree stage and the global route stage therefore then delay the earlier
taps with pads until the columns' means agree within half a pad.

Leaf trees
^^^^^^^^^^

The subtrees behind the 50 clock gates and the APB clock's tree are built
first, and the taps' trees after them, so that the gated subtrees' insertion
delay is known when the taps' trees are balanced. Built in one pass, the
gated subtrees were not balanced and the top's registers spread over
300 ps. No net between two tree cells runs more than 50 um
(``clock_buffer_distance``). Without that bound the subtrees behind the
ingress gates kept nets of 120 um that read 89 ps at SS on sign-off's
extraction. The global route stage no longer upsizes or evens out the top's
tree, because upsizing sped up single branches of one tap and spread the
registers by up to 33 ps.

The targets, at SS on sign-off's extraction, are at most 70 ps at every pin
of both clocks' trees, the top's registers within 50 ps of each other, and
the specification's 100 ps between top and slice registers. The run record
Top clock distribution gives the figures of two placements.

Outcome
^^^^^^^

The trunk met its own slew (42.3 ps at most on sign-off's extraction) and
the top-to-slice target, but it cost hold buffers. With every sink on the
tap, the top's registers sat nine tree levels below it, 822 to 872 ps after
the pin at SS against 623 to 712 ps on the stock tree, and the hold buffers
took 12.5% of the top's cell area under release 1.1's hold repair. The
register taps cut that to 8.0% under release 1.2's routed-only hold
repair, with the registers within 66 ps of each other on the flow's
extraction and 30 ps between top and slice. On the same hold repair and
slice, the stock tree took 2.3%. Both figures were taken before the routed
repair was corrected to read the port budgets on the extracted wires and
to extract every net exactly, which took the stock tree to 6.8%; the trunk
was not built again after that. Most of the trunk's hold buffers went on
the ingress entries' data inputs from the ports. The port budgets count
from the registers' mean clock arrival, and the entries' gated subtrees in
the west port region arrived up to 87 ps after it at FF, with the late
derate acting on the longer insertion delay. Evening out the taps' trees
by skew as well left 8.5%. The trunk therefore stays a setting and the
release keeps the stock tree, and the targets of this section stand open
with these figures (runs record Top clock distribution).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both edges of
each reset pass through a two-flop synchronizer in its own domain before they
drive any synchronous reset. An asynchronous assertion driving synchronous
resets could reach some flops of an APB write in one cycle and others in the
next, so that the request flop misses the reset while the address or data
flops see it (design review, R15). ``test_mode`` bypasses both synchronizers.

The core reset leaves its synchronizer into one register per slice in the
top, and the slice registers it once more. The top's own core logic takes its
reset from two registers in series after the same synchronizer. Every core
flop therefore enters and leaves reset in the same cycle, four cycles after
the edge that samples the pin, and a configuration write performed in the
first cycle after reset reaches a slice that is already running (design
review, R8).

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - distribution stages
     - held with the pin low
     - minimum length
   * - ``rst_n``
     - 2
     - 2
     - 4
     - 8 ``clk`` cycles
   * - ``presetn``
     - 2
     - 0
     - 2
     - 4 ``pclk`` cycles

For the first four cycles of a core reset the block still sends messages and
returns credits, because the reset has not yet reached its flops. The pin must
then stay low for four more cycles, the time that a credit pulse or a message
takes on an ingress link (the four credits in transit of the ingress buffer),
so that everything the block sent before it entered reset reaches a sender
that is still in reset. The core-side synchronizers of the APB crossing, which
have no reset, are flushed in the same cycles. Every control flop clears in
the first cycle of reset, so the pipelines need no more. The 256-bit entries
keep their data and lose their valid bits. The insert credits of the slices
are in flight for up to five cycles, but both ends clear in the same cycle.

For the APB reset, the synchronizer takes two ``pclk`` cycles, counting one for
a first sample that resolves high. The front end then stays in reset for two
more cycles. That holds its request low for at least 20 ns (17 core cycles),
so the core sees the request withdrawn and drops its acknowledge, and it
flushes the front end's acknowledge synchronizer, which has no reset.

The core reset can end before the APB reset does. After a power-up with both
resets at their minimum lengths the core leaves reset about 14 ns after
power-up, and the front end's request is withdrawn only 20 to 30 ns after
it. The core therefore holds off requests while its own copy of ``presetn``
is low and until it has seen the request low after it. That flop has no core
reset, so an access that waits across a core reset alone is still performed.

A reset of one domain alone leaves the other running. A core reset makes a
waiting APB access hold ``pready`` low until the core leaves reset, and an
APB reset lets the core finish an access that it has seen, once and with the
master's address and data. The interface specification gives the full rules
in its section Clocks, resets and reset behaviour.

The ingress senders must clear their credit counts with ``rst_n``, because the
top clears its buffers and returns the ten initial credits again. A sender
that keeps its credits across the block's reset overflows the ten-entry
buffer. The first initial credit comes at least 8 cycles after the first
``clk`` edge that samples ``rst_n`` high, so that a sender that leaves reset
late does not miss a pulse (design review, R13). The integration notes connect
each sender's reset to ``rst_n``.

Scan and clock gating
---------------------

Every flop is a scan flop except the synchronizers, which no chain contains.
Each slice has four chains. The top has nine. Top chain ``c`` of 0 to 3
threads chain ``c`` of slices 0, 1 and 2, top chain ``c`` of 4 to 7 threads
chain ``c - 4`` of slices 3, 4 and 5, and each of the eight takes a segment of
the top's own core flops. The slice's four chains are stitched to within one
flop of each other, so the top balances the eight core chains, within 10% of
each other, by the lengths of its segments. The top's core flops are cut
into a northern half for chains 0 to 3 and a southern half for chains 4 to 7,
and each half into four stripes from east to west. Each segment ends at the
side of its stripe nearer its scan output pin, because that pin has the
retransmit link's budget in ``func`` mode. The scan output pins stand
together in the north-west corner, so the second placement, which sees the
stitched nets, would pull each chain's last flop towards them. It holds those
nine flops where the first placement put them, beside their loads and their
clock gate's other flops. Release 1.0 did not, and the last flop of chain 0
moved 181 um west, behind a 130 um clock trunk. The ninth chain
(``scan_in[8]``, ``scan_out[8]``) holds the APB domain's flops alone (design
review, R7).

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - slice chains 0 to 3
     - 1,521 to 1,522 (6,086 in all)
   * - top chains 0 to 7
     - 6,412 to 6,416, each three slice chains and 1,849 or 1,850 top flops
   * - top chain 8
     - 78, the APB domain
   * - no chain
     - the top's 10 synchronizer flops, and the spare flip-flops (26 in each
       slice, 52 in the top)

Chains never cross a clock domain, so no lockup latch is needed. The RTL
connects the slice chains and ties ``scan_out[8]`` low, and the layout
stitches the top's flops by location. ASAP7's scan flop has only an
inverted output, so every stage inverts the shifted data.

Clock gates are ``ICGx1`` cells behind the wrapper ``seq_clock_gate``, with
the test enable on ``scan_en`` so that every gated flop shifts. Every 256-bit
storage entry is gated by its write condition. In the slice these are the
port register, the queue entries, the write-buffer entries, the bypass
register and the output FIFO entries. In the top they are the ingress buffer
entries, the bus register and the merge, relay and skid entries.

RTL freeze
----------

The RTL is frozen from commit ``026a046``. After the freeze an RTL change
needs a reason from a report, a row of the design review or a failing test,
and it is recorded in the review table and in ``runs/``. The last changes
before the freeze came from the first routed sign-off of the top:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - each ingress entry's clock-gate enable comes from the registered
       choice of free entry
     - setup -480 ps at SS into the entries' clock gates (design review,
       R21)
   * - the core's APB acknowledge holds through a core reset
     - an access acknowledged just before a core reset was performed again
       and its read data rewritten while the APB side could take it (design
       review, R22)
   * - the slices judge their own assertions only after a reset of six
       cycles or more
     - gate-level runs of the top from random and all-ones starts failed on
       the slices' assertions before the first reset

Since the freeze, release 1.2 removed the write buffer's unused eighth
entry, and release 1.3 added ``REVISION`` with its tie cells (design
review, E2) and mended the window check's far edge and the APB request at
power-up (design review, F1 and F2), each with a failing test. Release
1.3's A0 RTL, testbench and model are frozen at ``5358693``, and A1 changes
them only through its patch (design review, E4).

B0 preparation
--------------

B0 is a timing ECO on the routed A0 slice and top. It raises the hold
uncertainty to 10 ps and lowers the limit on data-net transition to 90 ps. The
clock tree, macros, pins and outlines stay frozen, at most 5% of the instances
of a level may change, setup stays met at 850 MHz and SLVT stays within its
cap. Each B0 database is proved equivalent to the A0 netlist and signed off
again. A0 prepares for it as follows.

- A0's layout scripts repair data nets to 90 ps while its SDC and sign-off
  stay at 120 ps. The 771 broadcast nets are about 440 um long and have slack
  to spare, so A0's repair would leave them near 120 ps, and each would need
  one more repeater in B0, about 770 changes against the cap of 725 to 1,000
  instances that the estimates gave the top (design review, R10). The cap is
  taken from A0's routed cells, taps, fillers and slices aside, spares
  included. Release 1.3 takes it from its own A0: 1,772 of the slice's
  35,454 and 3,519 of the top's 70,387 (1,710 and 3,580 in release 1.2, and
  2,030 and 3,451 up to release 1.1).
- The A0 record counts, at each level, the nets over 90 ps and the hold
  endpoints with less than 10 ps of slack, so that the size of B0 is known
  before it starts.
- A0 aims to keep SLVT at 15% of cells or less, well below the cap, so that
  B0 can resize without crossing it.
- A0 leaves placement room next to the release loop's endpoints (the
  ``head_ready``, valid and expected-number registers and the bank address),
  where B0's hold buffers will go, because short paths share those endpoints
  with the loop.

B0 ECO
------

B0 runs as four rounds on each level's routed A0 database, each on what the
routing of the round before left (``flow/eco.mk``). A round extracts the
wires, and on the B0 constraints first gives each data net over 85 ps a
stronger driver, or a repeater halfway to its loads where no size is enough
or an earlier round resized the driver already; the last round adds
repeaters only. It then delays each endpoint under its hold target (8 ps in
the slice, which reads 4 to 6 ps worse in flat timing, and 4 ps at the top,
with 22 ps on the paths from the top's input ports) with a ``BUFx2`` in front
of the pin on the short path that has the most setup slack, at least 60 ps.
The ports' target comes from release 1.2's B0 builds. The flat-timing check
read the worst ingress input at -0.9 ps at FF on the first, which repaired
the top to 4 ps, and at 0.3 ps on a trial that held the ports to 15 ps in
the repair's session, which loads both corners and read that path at
17.6 ps. Flat and one corner a session, its register's clock arrives
23.7 ps later, the port budget's reference pin 10.9 ps later and the data
4.4 ps sooner: 4 ps, those 17.3 ps and 0.7 ps give 22 ps. New and resized
cells are legalized with every other cell locked, the nets whose pins
changed are routed again, and the A0
fillers clear of the changes go back where they were. Clock cells, places
and wires stay as A0 built them. The B0 constraints raise the hold
uncertainty to 10 ps and set 90 ps on the clocks' data paths, and the frozen
tree keeps A0's 80 ps clock-path limit (section Clock transition). Each B0 netlist is proved equal to A0's, register by
register, and each level is signed off again under its B0 configuration.
The runs records Slice B0 and Top B0 give the figures of release 1.0, and
Clean rebuild with the rebuilt clock trees those of release 1.1.

Spare cells
-----------

Each level's A0 carries spare cells for changes of the metal layers only.
They stand in clusters of one fixed mix, all LVT, with every input on the
cluster's tie-low net and every output open:

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - reach at SS (um)
   * - two inverters
     - ``INVx1``
     - 36.0
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 34.4, 35.9
   * - four-input NAND and NOR
     - ``NAND4xp75``, ``NOR4xp75``
     - 39.5, 22.8
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 32.5, 31.9
   * - two-input multiplexer
     - ``AO22x1``, with one of the inverters on the select
     - 42.7
   * - XOR2
     - ``XOR2x1``
     - 37.1
   * - buffer, hold buffer
     - ``BUFx4``, ``HB1xp67``
     - 91.7, 28.6
   * - flip-flop
     - ``DFFHQNx1``
     - 42.5
   * - ties
     - ``TIELOx1`` (drives every input), ``TIEHIx1`` (for later re-ties)
     -

The kit has no two-input multiplexer cell, so the cluster carries an AO22
and a second inverter in its place. The four-input gates and the hold
buffer exist only as ``xp`` cells, which synthesis and repair do not use.
The spares are placed by script and never sized, so they are kept.

The reach of a type is the longest wire on which it drives one ``NAND2x1``
input within the 120 ps transition limit at SS, with its own input at
120 ps, on the slowest of the signal layers M2 to M7 (``make
top-spare-reach``). A net that a metal change gives to a spare may be no
longer than its driver's reach. The NOR4 is the weakest, so a change puts a
stronger gate or the buffer on any longer net.

Gates and ties enter after the incremental global placement of the
placement stage, before its repairs, as dont_touch cells on dont_touch
tie nets, so that no repair or tie repair uses, sizes or removes them, and
legalization then places them. A dont_touch flop would stop the tree
builder, so the flops enter after the tree is built, with the clock pin
on the tie-low net and outside the scan chains. Every spare is named
``spare_<cluster>_<type>``, and the scan-chain checks leave out exactly the
flops with that prefix and print how many (design review, E1).

Clusters follow the logic that late changes touch, wherever it stands.
The placement stage finds the registers of the target units by name (the
register unit with each slice's configuration copy beside that slice's
pins, the APB front end, the dispatch and retransmit units at the top, and
the window, release and gap units in the slice) and counts them in bins of
30 um. Every bin with eight or more registers of one unit gets a cluster at
the centre of those registers, so that each of them lies within an
inverter's reach of a cluster. Every unit then gets at least four
clusters, which is enough to reduce a 32-bit data word with their
four-input gates beside its registers, and what is left of a share of
1.2% of the cells at placement follows the bins' register counts. Every
tile of about 100 um with room in its rows and no cluster then gets one.
The trial A1 mappings on the first candidates of A0 shaped these rules
(runs record Spare cells and the trial A1): with clusters shared by
register count alone, the APB front end had two, a NOR4 of the patch
stood 31.6 um from its load against its 22.8 um reach, and a holding
flop's net doubled to 93 um and 138 ps at SS on its branch to a cluster two
bins away.

.. list-table::
   :header-rows: 1

   * - level
     - clusters (by region)
     - spares
     - share of cells
     - share of cell area
   * - ``seq_slice``
     - 26 (window 14, release 6, gap 6)
     - 390
     - 1.10%
     - 0.89%
   * - ``seq_top``
     - 52 (registers 27, retransmit 11, dispatch 4, APB 5, elsewhere 5)
     - 780
     - 1.11%
     - 0.84%

The revision code at the top has a tie-high and a tie-low cell for each
bit of ``REVISION``, in one wrapper (``rtl/seq_tie.sv``). Synthesis keeps
both cells and their nets, and the placement stage sets them dont_touch
before its tie repair, which would otherwise delete every tie cell and
place a new one at each load, and puts each unused cell beside the used
one (design review, E2). The register unit also keeps three decode nets by
name (``restart_known``, ``refused`` and ``write_gap_timeout``), so that a
change of the register map can find them in the routed layout.

``make own-spares`` checks each level's final layout. It counts the
spares by type and region, checks each one placed, dont_touch, with every
input on its cluster's tie-low net and every output open, and checks both
tie cells of each ``REVISION`` bit side by side. On A1 it reads the patch's
list of used spares, checks those as connected as listed, and every other
spare as still tied and unused (design review, E3).

Metal-only revision A1
----------------------

A1 changes the function of A0's top on its metal layers alone: a write to
``RESTART`` with any of bits 31:8 set, or to ``GAP_TIMEOUT`` with any of
bits 31:16 set, is refused, and ``REVISION`` reads 1 (interface
specification, section Revisions). The slices are A0's. A0's RTL, testbench
and reference model stay as they were frozen, and A1's changes to the RTL
and the testbench are the patch ``eco/seq_top_a1.patch``, which make
applies to a copy under the build folder (``make top-a1-src``). A1's design
file ``designs/seq_top_a1.json`` names that copy, ``make top-a1-synth``
synthesizes it, and ``signoff/seq_top_a1.toml`` signs A1 off with the top's
limits, A0's timing and A0's slice views.

The layout change is a script on A0's routed top (``flow/a1.mk``). Its
patch stage finds the changed logic by name: the complements of the write
data at the APB holding registers, the register unit's three kept decode
nets and the tie pair of ``REVISION`` bit 0. It maps the patch's gates
onto free spares and checks every net that it touches against the reach of
its driver at SS, with 1.5 times the estimated length for routing, the
measured worst ratio of routed to estimated length. Each field's data
bits are ORed beside their holding registers in up to two groups and
carried to the decode by a buffer:

- ``restart_known`` becomes ``restart_known`` and not ``restart_wide``;
- ``write_gap_timeout`` becomes ``write_gap_timeout`` and not
  ``timeout_wide``;
- the inverter that drives ``refused`` takes a new input, so that
  ``refused`` also rises for a ``GAP_TIMEOUT`` write with ``timeout_wide``.
  This uses the unpatched write enable, which holds the access's perform
  cycle, the only cycle in which ``refused`` is taken;
- the loads of ``REVISION`` bit 0 move from its tie-low cell to a spare
  inverter whose input stays on its cluster's tie-low net. The tie-high
  cell that A0 keeps beside bit 0 is not used, because on the routed A0 the
  register unit's M2 and M3 wires over it leave the router no access point
  on its pin while every other net's wiring is held.

No cell is added, removed, moved or resized, fill included. The route stage
rips up and routes only the touched nets, on M2 to M4 with the vias V1 to
V3, in a scratch session from the DEF in which every other net is held as
special wiring, and splices their wires into the patched layout. A net that
only gains a pin keeps its wires and gets a branch to it. Every new V1 via
adds an enclosure on M1, which can change the M1 mask where it leaves the
pin; in release 1.3 every enclosure lies inside its pin, so A1 changes the
masks M2 to M4 and V1 to V3, and holds M1, M5 to M9, V4 to V8 and every
base layer. The final stage checks
that every cell, pin and held shape equals A0's. A1's goals are no changed
cell and at most 64 rerouted nets (sign-off's ``frozen`` figures), and the
spare check counts the spares used against the patch's list.

Verification
------------

A reference model, written from this specification before the RTL, gives the
expected outcome of every message. Two Murphi models come before the slice
RTL, at the smallest size at which requests collide. The message model checks
producers, window, drops, gap timer, retransmit and replay for order, no loss,
no duplicate and no deadlock. The slice pipeline model follows the slice cycle
by cycle with its input queue and credits, bitmap, head state, write buffer,
bypasses and the window check's forwarding, and lets the NoC duplicate
messages. ``make model`` runs both, outside CI.

The self-checking testbench drives the top and tests the slices where they
stand. Its runs are below.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``+test=workload``
     - all three links busy, streams over all six slices, prints
       ``FIGURE ingress_msgs``, ``FIGURE egress_msgs`` and
       ``FIGURE window_cycles``, and must reach 2.55 Gmsg/s each way
   * - ``+test=pairs``
     - traffic to one slice of each pair only, an insert every cycle in each
       loaded slice, random banks, then in each row all three links at full
       rate to that row's slices, where each message's dispatch cycle is
       worked out from its egress cycle, checked against the link's credit
       pulses and held to the rule of the interface specification's section
       Dispatch order
   * - ``+test=latency``
     - prints ``FIGURE latency_cycles`` for in-order messages without
       contention, which must be 13 or less
   * - ``+test=window``
     - offsets in and beyond the window, late messages, copies 0, 1 and 2
       cycles apart on two links, random banks, and for each row and bank a
       write buffer held one entry below its stop while a stream keeps a
       gap, where every credit must return at one distance from its message
       and the messages sent right after the burst must reach the pins in
       the idle latency
   * - ``+test=gaps``
     - gap timeouts and request ranges, gaps of every length up to
       ``SLOTS`` - 1 in every slice with the stored message in either half of
       the slot numbers, drops beyond a draining window, every stream of
       slice 0 overrunning its window behind a stalled egress with a late
       copy and a duplicate after its last drop and no request once it has
       recovered, requests that meet in one slice and in consecutive slices,
       and two streams of every slice that time out together after the last
       stream alone, whose requests must both be sent although the timers
       then stop
   * - ``+test=restart``
     - restarts meeting inserts, releases, buffered writes and pending
       requests of the same stream, and a restart placed cycle by cycle
       against the stream's request in preparation, where the cycle is found
       from copies of the new expected number sent in every cycle, each with
       a payload of its own, and a restart that comes later after the gap
       never removes a request that an earlier one kept
   * - ``+test=backpressure``
     - egress and retransmit ready held low for long stretches and toggled at
       random, and finally 32 messages in each slice behind a stalled egress,
       where each pair must alternate while both slices hold more than nine
   * - ``+test=apb``
     - register map, refused accesses, back-to-back accesses with ``psel``
       held high between them, at least one of which must complete in the
       fifth ``pclk`` cycle, counters against events
   * - ``+test=reset_core``
     - ``rst_n`` alone at its minimum length, starting in each ``clk`` cycle
       of an APB read and of a write until the handshake is idle again, where
       the access must be performed once, before or after the reset, and in
       mid-traffic with a write waiting across its release, initial credits
       and an access in the first cycle after reset, and once with the bus
       idle after every RW register was written, where every register must
       read its reset value and ``RESTART`` alone must restart a stream of
       each slice at 0
   * - ``+test=reset_apb``
     - ``presetn`` alone at its minimum length, in each cycle of an access
   * - ``+test=reset_both``
     - both resets together, from a random start state
   * - ``+test=far_edge``
     - a message ``SLOTS`` ahead of its stream's head, 0 to 4 cycles after
       the head's message, with the head in the bank and in the write
       buffer, in every slice
   * - ``+test=reset_powerup``
     - both resets asserted together from a forced power-up state (the front
       end's request set over a held write, the core's acknowledge low), at
       power-up and in later rounds with either reset released first, then
       every register read and the counters checked

Every run also holds each APB access made at the rated clocks, outside both
resets from its setup cycle to its completion, to the completion bound of the
interface specification (section APB3 port), and prints how many accesses it
held and the cycles in which ``pready`` was seen high. Every completed access
must also return a known ``pslverr``, and every completed read a known
``prdata``, so that the four-state simulator shows a register that leaves
reset unknown.

The sign-off command then checks the testbench on RTL and netlists, coverage
and mutants, equivalence, crossings, timing in both modes at both corners,
the physical checks and static drop for each level, and ``make signoff``
rebuilds every level from a clean checkout and runs it. The project's own
scripts cover the scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy, and the targets that the command does not measure.

Sign-off simulates its mutants on a flattened netlist of the top, without
assertions or internal names. Assertions in the RTL, and checkers bound to
it, therefore count only in RTL runs and coverage, and every surviving mutant
is answered with a test at the pins. Every run also fails when the block
does not become idle at its end, so that a mutant that stops a timer fails
at once instead of at the run's time limit.

Up to release 1.1, one mutant of the slice survived, because no input
sequence from reset showed it. It took the write buffer's eighth entry out
of the search for bank 1's oldest waiting write, and that entry was never
allocated (see Write buffer). Release 1.2 removes the entry, so the mutant's
logic is gone with it. Sign-off draws the slice's mutants from the changed
RTL with the draw's settings unchanged, and the release 1.2 record gives the
result. The restart check relies on the interface specification's fixed
distance from a timeout to its request in an idle slice.

The dispatch check assumes that no slice
runs out of insert credits within its window, which follows from the five-cycle
credit loop and is not tested on its own. The dispatch-to-pin latency of ten
cycles and the credit delay of two cycles are measured from an idle message,
and the tests require them to stay constant.
