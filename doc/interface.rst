Artesian-SEQ interface
======================

Artesian-SEQ puts the messages of each producer stream back into sequence
order. This document describes what you see at the pins of the top level
(``seq_top``) and of the hardened slice (``seq_slice``), and the registers
behind the APB3 port. It gives the outcome wherever two requests can meet on
one address or resource, or says that their order is free. The pipelines
behind the ports are described in the plan.

Sizes
-----

The sizes follow from one parameter, ``STREAMS``, the number of streams that
each slice owns. It is a constant of the package ``seq_pkg`` and reads back
from the ID register.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``STREAMS``
     - 8
     - streams per slice (8, 16 or 32 are supported; 8 was chosen from the
       trial synthesis)
   * - ``SLICES``
     - 6
     - slices, ``u_slice_0`` to ``u_slice_5``
   * - ``SLOTS``
     - 256 / ``STREAMS`` (32)
     - window of each stream, in messages
   * - global streams
     - 6 x ``STREAMS`` (48)
     - stream numbers that the block accepts

Slice ``k`` owns global streams ``k*STREAMS`` to ``k*STREAMS + STREAMS - 1``.
Its local stream number is the global number minus ``k*STREAMS``.

Message format
--------------

Every message is 256 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - sequence number
   * - 39:32
     - global stream number
   * - 255:40
     - payload, carried unchanged

Sequence numbers are compared modulo 2^32. For a message of stream ``s`` with
sequence number ``q``, the offset is ``(q - expected[s]) mod 2^32``, where
``expected[s]`` is the next sequence number that the stream will release.

Normal operation
----------------

A message that enters on any ingress link is steered to the slice that owns
its stream and judged there by its offset:

.. list-table::
   :header-rows: 1

   * - offset
     - outcome
     - counted as
   * - below ``SLOTS``, slot empty
     - accepted and stored
     - (none)
   * - below ``SLOTS``, slot already holds a message
     - dropped, the stored copy is kept
     - duplicate
   * - ``SLOTS`` to 2^31 - 1
     - dropped
     - window drop
   * - 2^31 and above
     - dropped (already released)
     - late drop

The slot of a message is its sequence number modulo ``SLOTS``. A stream
releases its stored messages in sequence order, starting at
``expected[s]``, and each release advances ``expected[s]`` by one. Every
accepted message leaves the block exactly once, on the egress link of its
slice's pair, and the messages of one stream leave in strictly consecutive
sequence order. The order between different streams is free.

A message whose stream number is ``6*STREAMS`` or above is dropped at the top
and counted as an unknown stream. Its credit is returned.

After reset every stream expects sequence number 0 and holds no message.

Gaps and retransmit requests
----------------------------

Each stream has a gap timer. The timer counts core cycles while the stream's
head slot (offset 0) is empty and either of these holds:

- some other slot of the stream's window holds a message, or
- a message of the stream was dropped beyond the window with a sequence
  number that the stream has not yet released, that is
  ``(dropped - expected[s]) mod 2^32`` is below 2^31.

The slice keeps, for each stream, the highest sequence number dropped beyond
the window (in the same modulo order) and a flag that says whether one was
dropped at all. The flag clears when the stream releases the recorded
number, and on a restart of the stream. Releases of earlier numbers leave it
set, so a stream whose window emptied after an egress stall still recovers
the messages that it dropped. Clearing it at the release also keeps the
comparison above from turning true again after the sequence numbers wrap.

The slice learns of a loss only from a later message of the stream that
reaches it. A stream whose last messages are lost in the network, with no
later message stored or dropped beyond the window, recovers only when its
producer sends again. A restart forgets every loss that the slice had seen.

When the timer reaches ``GAP_TIMEOUT`` cycles, the slice queues one
retransmit request for the stream and the timer starts again from zero, so
a gap that stays open is requested every ``GAP_TIMEOUT`` cycles. The timer
also returns to zero whenever its condition is false. While a request
of a stream is queued and not yet sent, a second timeout of that stream adds
no second request. A ``GAP_TIMEOUT`` of zero stops every timer, and requests
already queued are still sent. A write of ``GAP_TIMEOUT`` does not restart
the timers that are counting. Each compares its count with the new value
from the cycle in which the slice takes it, so a timer that has already
counted as far as the new value expires at once.

A request names the stream's first missing sequence number (``expected[s]``)
and a count. The count is the number of empty slots from the head up to the
first slot that holds a message, or ``SLOTS`` when no slot holds one. The
slice computes the range at most eight cycles before the request leaves it,
so the range can already be partly filled when the NIC acts on it. If the
head slot has filled by then, the count would be zero and the request is
dropped without using the credit. Messages that the
NIC then sends twice are dropped as duplicates or late drops.

A slice that holds its request credit and has no other request queued or in
preparation sends the request of a timeout a fixed number of core cycles after
the timeout, the same for every stream. Requests that are queued together in
one slice are all sent, one after another, in an order that is free.

Each slice holds one request credit. It sends a request as a one-cycle pulse
on ``rtq_valid`` and sends no other until ``rtq_credit`` returns the credit.
The top holds each slice's request in a register of that slice's own, and
returns the credit in the cycle after the request leaves that register for
the retransmit link's output stage. The output stage holds two requests and
keeps their order. With requests waiting in several holding registers, the
top moves them into the output stage round-robin, one a cycle, starting with
the first slice after the one moved last (slice 0 follows slice 5). After
reset it starts with slice 0. Because
the output stage fills while ``rtx_ready`` is low, a slice whose credit came
back during such a stall can be served again before slices whose requests
arrived later than its first one.

Restart
-------

A write to ``RESTART`` restarts one stream. The stream's expected number
becomes the value of ``RESTART_SEQ``, every slot of the stream is emptied,
and its gap timer, its drop flag and any queued request that has not been
sent are cleared. A restart takes effect in one core cycle, called R below.
Restart a stream only when none of its earlier messages can still arrive,
because one that arrives after R is judged as a message of the restarted
stream.

.. list-table::
   :header-rows: 1

   * - meets, on the same stream
     - outcome
   * - an insert that is judged in cycle R
     - judged against the new expected number and an empty window
   * - an insert judged before R and not yet written into its bank, in the
       write buffer or in the cycle after judgement
     - discarded; it is not written and never released
   * - an insert judged after R
     - judged normally against the restarted stream
   * - a release that would be granted in cycle R
     - not granted
   * - a release granted before R
     - completes and leaves the block
   * - a retransmit request queued and not yet sent
     - removed
   * - a retransmit request already sent to the top
     - sent on the retransmit link as usual

Counters of the stream are not changed by a restart.

Meeting cases inside a slice
----------------------------

The window check sees every insert ahead of it in the pipeline and the
release of the same cycle, so each message is judged as if every earlier
event had completed.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an insert and a release on one bank in one cycle
     - the release reads the bank; the insert waits in the write buffer and
       is written later. Nothing changes at the pins.
   * - an insert and a release of one stream in one cycle
     - the insert is judged against the expected number after the release,
       so the number ``SLOTS`` ahead of the released one is accepted into
       the freed slot
   * - an insert of the number being released, in the cycle of its release
     - late drop
   * - a copy one cycle behind its original, which was accepted
     - duplicate
   * - a copy two or more cycles behind its original
     - duplicate while the original is stored, late drop once it has been
       released
   * - copies of one message on two links in one cycle
     - the dispatcher sends them to the slice in consecutive cycles; the
       first is judged first and the second follows the rows above
   * - a release whose message still waits in the write buffer
     - the message is taken from the write buffer

No insert is ever written into a slot that holds a message.

Top-level ports
---------------

All ports except ``pclk``, ``presetn`` and the APB3 port are synchronous to
``clk``. The APB3 port is synchronous to ``pclk``. The two clocks are
asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock ``core_clk``, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock ``apb_clk``, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``ing0_valid`` to ``ing2_valid``
     - in
     - 1
     - ingress message valid
   * - ``ing0_data`` to ``ing2_data``
     - in
     - 256
     - ingress message
   * - ``ing0_credit`` to ``ing2_credit``
     - out
     - 1
     - one-cycle pulse, returns one ingress credit
   * - ``egr0_valid`` to ``egr2_valid``
     - out
     - 1
     - egress message valid
   * - ``egr0_data`` to ``egr2_data``
     - out
     - 256
     - egress message
   * - ``egr0_ready`` to ``egr2_ready``
     - in
     - 1
     - egress consumer ready
   * - ``rtx_valid``
     - out
     - 1
     - retransmit request valid
   * - ``rtx_data``
     - out
     - 64
     - retransmit request
   * - ``rtx_ready``
     - in
     - 1
     - NIC ready
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - APB3 byte address
   * - ``pwdata``
     - in
     - 32
     - APB3 write data
   * - ``prdata``
     - out
     - 32
     - APB3 read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains; chain 8 holds the APB domain

Ingress links
~~~~~~~~~~~~~

Each ingress link is credit based and carries at most one message a cycle.
The sender holds a credit count. It may assert ``ingN_valid`` with a message
in any cycle in which its count is above zero, and each such cycle spends one
credit. Each cycle in which ``ingN_credit`` is high returns one credit. The
link never refuses a message, so a sender that sends without a credit loses
the message.

Each link's buffer holds ten messages. After the core reset the top returns
the ten initial credits as pulses in ten consecutive cycles. The first pulse
comes at least 8 cycles after the first rising edge of ``clk`` that samples
``rst_n`` high, so the sender has that long to be ready to count.

While ``rst_n`` is low the sender must send nothing and must clear its credit
count, because the block clears its buffers and will return the ten initial
credits again. A sender that keeps credits across the block's reset can
overflow the buffer. The integration notes connect each sender's reset to
``rst_n`` for that reason.

The top returns a credit for every message that leaves the buffer for a
slice, and for every unknown-stream message, which is dropped. At most one
credit returns per link and cycle.

Dispatch order
~~~~~~~~~~~~~~

In every cycle the top sends each slice at most one message and takes at most
one message from each link. A slice can take a message while the top holds
one of its insert credits. While the slice's input queue issues, each credit
can be spent again five cycles after it was spent, so the six credits let a
slice take a message in every cycle. A slice runs out of credits only while
its write buffer has stopped the queue.

The three links choose one after another. The link that chooses first
changes every cycle, from link 0 to link 1, to link 2 and back to link 0, and
the other two follow in the same rotation. Each link looks at the slices that
can take a message and that no link before it has taken in the cycle. Among
them it takes the slice of the oldest message that it holds, and sends that
message. A message can be sent from the cycle after the one in which it
arrives.

The rule has these consequences, which you can check at the pins:

- Messages of one link for one slice leave the link in arrival order.
- A link never sends a message while it holds an older one for a slice that
  can take a message and takes none in that cycle.
- A link that holds a message for such a slice sends a message in that cycle.
- Once a message is the oldest that its link holds, it is sent within three
  cycles, as long as its slice keeps a credit.

A slice that is busy therefore never blocks the messages for the others, and
every link chooses first in every third cycle.

Egress links
~~~~~~~~~~~~

Egress link ``j`` carries the messages of slices ``j`` and ``j+3`` (the
column pairs 0 and 3, 1 and 4, 2 and 5). It is a valid/ready link: a message
moves in each cycle in which ``egrN_valid`` and ``egrN_ready`` are both high
at the rising edge of ``clk``. Once ``egrN_valid`` is high it stays high, with
``egrN_data`` unchanged, until the message moves. ``egrN_valid`` never depends
on ``egrN_ready`` in the same cycle. ``egrN_ready`` may change in any cycle.

Each slice of a pair offers its released messages to the top in release
order, and the link carries at most one message a cycle. While both slices
offer a message, the top takes one from each in turn, so a slice never sends
two messages in a row while the other has one waiting. A slice whose partner
offers nothing has the whole link. Messages of one stream leave in sequence
order.

Between a slice's release and the egress pins a message passes the slice's
output FIFO of three entries and two entries each in the merge, the relay and
the skid buffer, nine in all. A slice that has more than nine messages that
can leave without waiting for a missing one, counting those released and not
yet out of the pins, therefore offers a message in every cycle. While both
slices of a pair have that many, the pair's link alternates between them
once the messages that the merge, the relay and the skid buffer already hold
have left.

Retransmit link
~~~~~~~~~~~~~~~

The retransmit link is a valid/ready link with the rules of the egress links.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - first missing sequence number
   * - 39:32
     - global stream number
   * - 47:40
     - count of sequence numbers requested, 1 to ``SLOTS``
   * - 63:48
     - zero

Latency
~~~~~~~

An in-order message, that is one whose sequence number is the stream's
expected number, leaves its egress pins at most 13 core cycles after the
cycle in which it is presented at its ingress pins, when no other message
competes with it and ``egrN_ready`` is high. The cycle counts from the
``clk`` edge that samples ``ingN_valid`` to the edge at which ``egrN_valid``
and ``egrN_ready`` move the message.

Throughput
~~~~~~~~~~

The ingress links together take 2.55 Gmsg/s with streams spread at random
and senders that send in the cycle after they sample a credit pulse. Each
egress link carries one message a cycle while its pair has a message to
release in every cycle.

APB3 port
---------

The port follows APB3. It inserts wait states, with ``pready`` low, while an
access crosses into the core domain and back, and completes each access with
``pready`` high for one ``pclk`` cycle. ``pready`` is high in the fourth or
fifth ``pclk`` cycle after the setup cycle, with both clocks at their rated
frequencies and neither domain in reset. ``pslverr`` is high in the completing cycle
of an access that was refused.

The port samples ``paddr``, ``pwrite`` and ``pwdata`` in the first cycle in
which ``psel`` is high and the port is idle, so an access whose setup phase
falls while the port is still in reset is taken up when the reset ends.

The registers live in the core domain and are cleared by the core reset. All
addresses are byte addresses of 32-bit words, and ``paddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x5E0A0608
     - bits 31:16 block code 0x5E0A, 15:8 slices (6), 7:0 ``STREAMS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``count_enable``: the counters count while it is 1. Bit 1
       ``count_clear``: writing 1 clears every counter; it reads 0. Other
       bits read 0.
   * - 0x008
     - ``GAP_TIMEOUT``
     - RW
     - 0
     - bits 15:0, gap timeout in core cycles; 0 stops the gap timers and
       holds them at zero. Bits 31:16 read 0. A write with any of them set
       is ignored above bit 15 in A0 and B0, and refused in A1.
   * - 0x00C
     - ``RESTART_SEQ``
     - RW
     - 0
     - sequence number for the next restart
   * - 0x010
     - ``RESTART``
     - WO
     - none
     - writing bits 7:0 with a global stream number restarts that stream
       with ``RESTART_SEQ``; reads 0. A write with any of bits 31:8 set is
       ignored above bit 7 in A0 and B0, and refused in A1.
   * - 0x014
     - ``UNKNOWN_DROPS``
     - RO
     - 0
     - messages dropped at the top for an unknown stream
   * - 0x018
     - ``REVISION``
     - RO
     - by revision
     - bits 3:0 the function revision (0 in A0 and B0, 1 in A1); other
       bits read 0
   * - 0x100 + 0x10 x k
     - ``WINDOW_DROPS_k``
     - RO
     - 0
     - slice ``k``: messages dropped beyond the window
   * - 0x104 + 0x10 x k
     - ``LATE_DROPS_k``
     - RO
     - 0
     - slice ``k``: late messages dropped
   * - 0x108 + 0x10 x k
     - ``DUPLICATES_k``
     - RO
     - 0
     - slice ``k``: duplicates dropped
   * - 0x10C + 0x10 x k
     - ``RETRANSMITS_k``
     - RO
     - 0
     - slice ``k``: retransmit requests sent by the slice

The ID register reads 0x5E0A0608 with ``STREAMS`` = 8. Every counter is 32
bits and wraps from 0xFFFF_FFFF to 0.

These accesses are refused with ``pslverr`` high and change nothing: an
access to an address that is not in the table, a write to an RO register, and
a write to ``RESTART`` with a stream number of ``6*STREAMS`` or above. A
refused access returns 0 on ``prdata``.

Revisions
~~~~~~~~~

A0 and B0 have the same function, and B0 differs from A0 only in timing. A1
is a change of the metal layers of A0's top that refuses register writes
with bits set above their field. Read ``REVISION`` to tell them apart.

.. list-table::
   :header-rows: 1

   * - revision
     - ``REVISION``
     - write to ``RESTART`` with bits 31:8 not all 0
     - write to ``GAP_TIMEOUT`` with bits 31:16 not all 0
   * - A0, B0
     - 0
     - bits 31:8 are ignored
     - bits 31:16 are ignored
   * - A1
     - 1
     - refused
     - refused

In A1 a refused write to ``RESTART`` restarts no stream in any slice, and a
refused write to ``GAP_TIMEOUT`` leaves the register and every slice's copy
of it unchanged, so the gap timers keep their timeout. The outcome at the
edges of each field is given below, with ``RESTART_SEQ`` already written and
the stream number 6 taken as an example.

.. list-table::
   :header-rows: 1

   * - register
     - value written
     - A0 and B0
     - A1
   * - ``RESTART``
     - 0x0000_0006
     - restarts stream 6
     - restarts stream 6
   * - ``RESTART``
     - 0x0000_0030 (stream ``6*STREAMS``)
     - refused
     - refused
   * - ``RESTART``
     - 0x0000_0106 (bit 8 set)
     - restarts stream 6
     - refused
   * - ``RESTART``
     - 0x8000_0006 (bit 31 set)
     - restarts stream 6
     - refused
   * - ``RESTART``
     - 0xFFFF_FFFF
     - refused (stream 255)
     - refused
   * - ``GAP_TIMEOUT``
     - 0x0000_FFFF
     - 0xFFFF
     - 0xFFFF
   * - ``GAP_TIMEOUT``
     - 0x0001_1170 (70,000)
     - 0x1170 (4,464)
     - refused, unchanged
   * - ``GAP_TIMEOUT``
     - 0x8000_0100 (bit 31 set)
     - 0x0100
     - refused, unchanged
   * - ``GAP_TIMEOUT``
     - 0xFFFF_FFFF
     - 0xFFFF
     - refused, unchanged

Register access against events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of a counter returns its value at the core cycle in which the access
is performed. An event of that same cycle is counted after the read. A clear
and an event in the same cycle leave the counter at 0, so the event is not
counted. A write of ``GAP_TIMEOUT`` takes effect in every slice at the same
cycle, within three core cycles of the access being performed. A restart
reaches only the slice that owns the stream.

Clocks, resets and reset behaviour
----------------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - core, every slice and the top's core logic
     - 8 cycles of ``clk``, with ``clk`` running
   * - ``presetn``
     - APB front end
     - 4 cycles of ``pclk``, with ``pclk`` running

Each reset is sampled by a two-flop synchronizer in its own domain, on both
edges, because every flop behind it takes the reset synchronously. The core
reset then passes through two more register stages, so that every core flop
in the slices and in the top enters and leaves reset in the same cycle. The
core logic leaves reset 4 cycles after the first ``clk`` edge that samples
``rst_n`` high, and the APB logic 2 cycles after the first ``pclk`` edge that
samples ``presetn`` high. In test mode (``test_mode`` high) the pins bypass
the synchronizers, so the core logic enters and leaves reset two ``clk``
cycles after the pin, and the APB logic at the pin.

While the core domain is in reset:

- ``ingN_credit``, ``egrN_valid`` and ``rtx_valid`` are low, and every
  message held in the block is lost;
- the slices and the top's buffers are empty, every stream expects 0, and
  every register returns to its reset value;
- an APB access that the core has not yet performed waits with ``pready``
  low and is performed when the core leaves reset. An access that the core
  performed before the reset is never performed again. It completes with
  the read data and error of that performance, possibly while the core is
  still in reset, and the effect of a write is cleared by the reset like
  every register.

While the APB domain is in reset, ``pready`` and ``pslverr`` are low and
``prdata`` is 0. The core domain runs on. An access in progress when
``presetn`` falls is either performed once in the core, with the address and
data that the master gave, or not at all. It is never performed with other
address or data bits.

With both resets asserted together, each domain follows its own rule above.
From any power-up state, once both resets have been held for their minimum
lengths, with ``presetn`` asserted no later than ``rst_n`` is released, every
register holds its reset value and the core performs only accesses that the
master issued after the APB reset.

Slice ports
-----------

The slice is hardened and placed six times. It has the ports below and no
others. Every output is driven by a flop. Every input goes to a flop through
little logic, except ``rel_ready`` and ``rtq_credit``, which feed the output
FIFO's and the request sender's control.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low; registered once inside the slice
   * - ``ins_valid``
     - in
     - 1
     - insert valid
   * - ``ins_data``
     - in
     - 256
     - message
   * - ``ins_credit``
     - out
     - 1
     - one-cycle pulse, returns one insert credit
   * - ``rel_valid``
     - out
     - 1
     - release valid
   * - ``rel_data``
     - out
     - 256
     - released message
   * - ``rel_ready``
     - in
     - 1
     - the top takes the release
   * - ``rtq_valid``
     - out
     - 1
     - one-cycle pulse, a retransmit request
   * - ``rtq_data``
     - out
     - 64
     - the request, in the retransmit link's format, with the local stream
       number in bits 39:32; the top adds ``k*STREAMS``
   * - ``rtq_credit``
     - in
     - 1
     - one-cycle pulse, returns the request credit
   * - ``cfg_timeout``
     - in
     - 16
     - ``GAP_TIMEOUT``
   * - ``cfg_restart_valid``
     - in
     - 1
     - one-cycle pulse, restart a stream
   * - ``cfg_restart_stream``
     - in
     - 5
     - local stream number
   * - ``cfg_restart_seq``
     - in
     - 32
     - new expected number
   * - ``evt_window_drop``, ``evt_late_drop``, ``evt_duplicate``,
       ``evt_retransmit``
     - out
     - 1
     - one-cycle pulses, one for each counted event
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched in the layout

The top holds six insert credits for each slice from reset on. The slice
returns one each time a message leaves its input queue for the window check,
so its six-entry input queue never overflows. The top may drive
``ins_valid`` only while it holds a credit.

``rel_valid`` and ``rel_data`` follow the egress links' valid/ready rules,
with ``rel_ready`` from the top.

The slice starts with one request credit and sends a request only while it
holds it.

``cfg_timeout`` is held by a top register. ``cfg_restart_valid`` is high for
one cycle for each restart, with ``cfg_restart_stream`` and
``cfg_restart_seq`` valid in that cycle. The slice applies the restart in the
next cycle, which is cycle R above.

``evt_window_drop``, ``evt_late_drop`` and ``evt_duplicate`` pulse once for
each message judged so, and ``evt_retransmit`` once for each request sent on
``rtq_valid``.
