Artesian-SEQ design review
==========================

The plan was checked against the requirements before any design work by
working concrete cases through it, and rows R12 to R15 come from a second
reading after the first fixes. Rows R16 to R22 are later changes of the
architecture, made after the trial synthesis, placement and the first routed
sign-off, and checked against the requirements in the same way. Rows R23 to
R26 come from a reading of the signed-off A0 design. They correct the plan's
size, its account of the top's clock tree and its record of the reserved M6
bands, and add tests, and change no design. Row R27 comes from the first
sign-off of a B0 trial and was brought up to date after release 1.0, and row
R28 from the answers to the slice's surviving mutants after release 1.0.
Rows P1 to P5 come from a reading of the power and area recovery plan of
release 1.2 against the limits, the budgets and the mode changes, before its
work started. Rows E1 to E5 come from a reading of the plan for spare cells
and the metal-only revision A1 of release 1.3 against the requirements, the
limits, the sign-off command's rules for benches, equivalence and frozen
layouts, and the records of release 1.2. Rows F1 and F2 are faults of the
RTL of release 1.3's first candidate, mended in A0's RTL before release 1.3
with B0 and A1 made again on the new A0. Every row is a fault shown with its failing
case, and the plan has been fixed for each without easing any target.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With 16 slots and egress stalled for 100 cycles, a stream sending every
       cycle loses messages e+16 to e+99 beyond the window. Once the window
       drains, the bitmap is empty, the timer never starts, and every later
       message is again beyond the window, so the stream stops for good.
     - serious
     - A drop beyond the window also runs the gap timer, and with no valid
       slot the request covers the whole window.
     - the message model, ``+test=gaps``, ``+test=backpressure``
   * - R2
     - The window check read the bitmap before the insert one cycle ahead had
       set its bit and before the release of the same slot had cleared it. A
       copy of message E one cycle behind it was accepted and, after E's
       release, written into the slot that then stood for E+SLOTS. The stale
       payload left as E+SLOTS and the real one was dropped as a duplicate.
     - serious
     - The check forwards every insert ahead of it and the release of the
       current cycle, and no insert lands on a valid slot.
     - the slice pipeline model, ``+test=window``
   * - R3
     - Three releases from one bank in a row, against three inserts to the
       same bank, fill a two-entry write buffer. The third insert has already
       left the input stage, so credits cannot hold it back. This happens
       about once in a thousand cycles at full rate.
     - serious
     - The buffer holds every insert past the credit point, and the input
       queue stops issuing before it is full (eight entries, stop at six,
       see R14).
     - the slice pipeline model, ``+test=pairs``
   * - R4
     - Two insert credits against a credit loop of about five cycles let a
       slice take only 0.4 to 0.5 inserts a cycle, so traffic for one slice
       of each pair reached 1.2 to 1.5 messages a cycle.
     - serious
     - A fall-through input queue of six entries with six credits per slice.
     - ``+test=pairs``, ``+test=workload``
   * - R5
     - With six-entry ingress buffers about four credits are in transit,
       leaving three candidates. The third link finds them all on slices
       already taken in about 4% of cycles, for 2.96 messages a cycle
       (2.51 Gmsg/s).
     - serious
     - Ten entries per link, and a dispatcher that matches links to slices
       with rotating first choice and sends a link's oldest message for a
       free slice.
     - ``+test=workload``
   * - R6
     - A request granted in one cycle with an acknowledge registered for the
       next is granted twice, and the second acknowledge pops the following
       request, which is never sent.
     - serious
     - One request credit per slice, a one-cycle ``rtq_valid``, a holding
       register per slice, and ``rtq_credit`` once the request has left it.
     - ``+test=gaps``
   * - R7
     - With eight chains each holding three core-domain slice chains, the APB
       front end's flops sit in no chain, or share one with core flops, where
       shift hold between the two trees fails by about 230 ps.
     - serious
     - A ninth chain for the APB domain, and the 10% balance taken over the
       eight core chains only.
     - the scan shift simulation and the shift-mode hold report
   * - R8
     - An APB restart waiting across the end of the core reset is performed
       in the first cycle after it, while the slice, whose reset has more
       register stages, is still in reset. The command is lost and the access
       completes.
     - serious
     - The top's core logic takes its reset from a stage of the same depth as
       the slices', so every core flop leaves reset in the same cycle.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R9
     - East of the last merge the spine carries 774 egress wires. A 24 um
       spine has 500 M4 and 375 M6 tracks, about 656 after the router's usual
       adjustment, before power straps.
     - serious
     - A spine of about 36 um (36.2 um as built, in the die of R17).
     - the top's global route with the slice abstracts, in the runs record
       Top placement at eight streams
   * - R10
     - The 771 broadcast nets are about 440 um long with slack to spare, so
       A0's repair leaves them near 120 ps. At B0's 90 ps each needs about
       one more repeater, some 770 changes against a cap of about 725 to 1,000
       instances at the top, before any hold buffer.
     - serious
     - A0's layout scripts repair data nets to 90 ps while its SDC and
       sign-off stay at 120 ps, and A0's record counts what B0 will face.
     - the A0 counts of nets over 90 ps and hold endpoints under 10 ps
   * - R11
     - The top's flops and data muxes alone come to about 14,600 cells, above
       its estimate of 14,500, before the dispatcher, APB logic, crossings and
       repeaters.
     - minor
     - The top is re-estimated at about 20,000 cells, every 256-bit entry is
       clock-gated, and the first synthesis gives the real count.
     - the runs record Top trial synthesis (39,765 cells)
   * - R12
     - The record of a drop beyond the window is forgotten at the next
       release. A stream whose last message is dropped while its full window
       is still draining then has an empty window and no reason to run its
       timer, and stops for good.
     - serious
     - Each stream keeps its highest sequence number dropped beyond the
       window, and the timer runs while that number is not yet released. Only
       a restart clears it.
     - ``+test=gaps``, the message model
   * - R13
     - When the block and the NoC are not reset together, the initial ingress
       credits go wrong. A sender that keeps its credits across ``rst_n``
       overflows the ten-entry buffer, and one that leaves reset late misses
       credit pulses.
     - serious
     - ``rst_n`` also clears the senders' credit counts, as an integration
       rule, and the first initial credit comes at least 8 cycles after
       ``rst_n`` rises.
     - ``+test=reset_core``
   * - R14
     - A write buffer of four entries that stops the queue at two loses over
       2% of insert cycles at one insert a cycle with random banks, where
       2.55 Gmsg/s allows 0.04%.
     - serious
     - Eight entries (seven from release 1.2, see R28), stop at six, and
       any entry whose bank is free is written, oldest first within a bank.
     - ``+test=pairs``, ``+test=window``, the slice pipeline model
   * - R15
     - An asynchronous reset assertion that drives synchronous resets can
       corrupt an APB write, because the request flop can miss the reset
       while the address or data flops see it.
     - serious
     - Both edges of each reset pass through a two-flop synchronizer before
       they drive any synchronous reset, and the APB holding registers have
       no reset.
     - ``+test=reset_apb``
   * - R16
     - At the planned ``STREAMS`` = 16 the slice synthesized to 30,810 cells,
       23% over the estimate of 25,000, and the block to 225,348 cells.
     - minor
     - ``STREAMS`` = 8, the nearest value and one that the requirements
       accept (26,620 cells a slice, 6% over). A stream's window becomes 32
       messages and the block serves 48 streams.
     - the runs records Slice trial synthesis and Top trial synthesis,
       ``+test=window``, ``+test=gaps``
   * - R17
     - The plan's slice of 165 x 118 um was sized for 3,500 um2 of cells. At
       ``STREAMS`` = 8 the cells and scan flops take 4,482 um2, which with the
       banks fills 55% of that core. A row of three slices of the width
       needed, with port regions and channels, then takes 581 um, more than
       the 550 um die.
     - serious
     - A slice core of 173.12 x 121.23 um (51.0%, 1.43:1) in an outline of
       175.28 x 123.39 um, with the banks of a stack 1.8 um apart so that
       every bank pin lies on an M4 track, and a top die of 581.7 x 286.2 um
       derived from it.
     - the runs records Slice placement at eight streams and Top placement
       at eight streams, with both floorplan checks
   * - R18
     - With rows in the channels, the placer put repeaters high up in them,
       and the wire from each to the next crossed a whole slice, where no
       buffer can stand. About 90 nets broke the 120 ps slew limit, up to
       250 ps.
     - serious
     - The channels have no rows, and placement is blocked over each row of
       slices with its channels. The top's repeaters stand in the spine and
       the port regions, and the ingress bus stays in the spine, at up to 87%
       of its M6 tracks.
     - the runs record Top placement at eight streams (no slew violation),
       the top's floorplan check, which finds no cell in the channels
   * - R19
     - With the channels empty, the north pins above them stood 125 um of
       bare wire from their last buffer, and 107 of them broke the 120 ps
       slew limit (412 ps at ``rtx_data[25]``).
     - serious
     - The north pins stand at the north ends of the two port regions, whose
       rows reach the edge. Retransmit and test pins are over the west
       region, and clock, reset, APB and chain 8 pins over the east region.
     - the runs record Top placement at eight streams (no slew violation)
   * - R20
     - With the 36.2 um spine, the ingress bus stayed in the spine beside the
       egress buses, because its repeaters can stand nowhere else. The top's
       global route left 8,668 gcell edges over capacity, and detailed
       routing stopped near 39,000 violations with 1,781 shorts.
     - serious
     - The spine is 60.2 um, sized for both buses (1,545 wires at 75% of
       its M4 and M6 tracks), and the die grows to 581.7 x 310.2 um. The M6
       bands reserved over the slices stay free.
     - the runs record Top route, second pass (no router violation)
   * - R21
     - The ingress entries' clock gates took their enable from the link's
       stream decode in the cycle of arrival. A gate clocks about 110 ps
       before the registers' mean arrival, so the 530 ps input budget left
       it 480 ps short at SS.
     - serious
     - The free entry chosen in the cycle before captures the link in every
       cycle, so each gate's enable comes from a flop. Only entry_slice
       marks an entry written. The idle link clocks one entry (256 flops)
       a cycle.
     - ``+test=workload``, ``+test=pairs``, the top's sign-off slack check
   * - R22
     - A core reset that began just after the core acknowledged an APB
       access cleared the acknowledge. The core performed the access again
       after the reset and rewrote the read data while the APB side, whose
       synchronizer still held the first acknowledge, could be taking it.
     - serious
     - The core's acknowledge keeps its state through a core reset and only
       falls with the request, so an access is performed once. The APB front
       end asserts that the response holds while it sees the acknowledge.
     - ``+test=reset_core`` (core reset in each cycle of a read and a
       write), the assertion ``core_response_held``
   * - R23
     - At ``STREAMS`` = 8 the routed block holds 312,634 standard cells
       (40,601 a slice and 69,028 at the top, taps and fillers left out),
       against the estimate of about 165,000 and the plan's 259,824 after
       placement. The plan named one inverter per register as the main cause.
       The layouts show 31,173 such inverters, 42,741 hold buffers and 63,056
       repair buffers, of which 26,730 fan out to the slices' bank pins and
       13,685 repeat the top's spine buses.
     - minor
     - The plan's size is corrected to about 40,600 cells a slice and 69,000
       at the top, with a breakdown by unit and by cause. The cell count is
       not a target, and the design is neither padded nor cut.
     - the counts of the synthesized netlists and final layouts in the runs
       record Clean rebuild and whole sign-off
   * - R24
     - Two routes of the top's second pass, with the same tree script and
       another placement, left 103.3 and 113.5 ps between slice and top
       registers at SS, over the 100 ps target, where the signed-off build
       reads 50.5 ps. The tree builder bounds skew on estimated wires only,
       and routing spread the top's own registers over 105 to 117 ps.
     - serious
     - None in A0 or B0, because the tree is frozen with about 49 ps of
       margin. The plan states how the tree is balanced, and a new placement
       of the top must be rebalanced until the skew check passes.
     - the project's skew check in ``make signoff``, the top's final report
       at each corner, the runs record Top route, second pass
   * - R25
     - Each slice reserves 644 of its 1,928 M6 tracks for the ingress bus, but
       the bus is repeated in the spine and runs there. The routed top uses
       1.4% of the bands' track length and at most 127 of a slice's 644
       tracks across any cut, while the spine grew from 36.2 to 60.2 um
       (13,961 um2, 7.7% of the die).
     - minor
     - None in A0 or B0, whose outlines and pins are frozen. The plan records
       the cost and names the reservation as the first candidate for area
       recovery in a later derivative.
     - the M6 counts of the routed slice and top in the plan's section
       Reserved M6 bands, the runs record Top route, second pass

   * - R26
     - Two mutants survived the testbench. One kept a bank-3 write-buffer
       entry of slice 5 from draining while its message still left through
       the bypass, and only stalled the slice's input queue for two cycles.
       The other reordered the dispatcher's heads for different slices,
       whose order the interface specification left free, so no check
       could fail.
     - minor
     - The interface specification states the dispatcher's order and the
       merge's alternation as rules at the pins (section Dispatch order).
       The pairs run holds the dispatcher to them, the window run holds
       each write buffer one entry below its stop and requires credits and
       latency of an idle slice, and the backpressure run requires strict
       alternation. Both mutants are now caught. The RTL is unchanged.
     - ``+test=pairs``, ``+test=window``, ``+test=backpressure``, sign-off's
       mutants check (30 of 30 and 20 of 20)
   * - R27
     - B0's 90 ps transition limit, set on every net, failed the frozen
       clock tree of the top. The input of one trunk buffer of the top's
       core clock reads 101.1 ps at SS, which A0's 120 ps limit allowed. The
       ECO may not change the tree. Set on the clocks' data paths alone, the
       limit still failed in release 1.0: the sign-off timer gives every pin
       of a propagated tree the data-path limit, and
       ``clkbuf_2_0__f__16902_/A`` read 100.9 ps at SS, 95.4 ps at TT and
       93.1 ps at FF. The pin sat at the end of a 130 um unbuffered trunk
       behind the egress head gate of merge 1. Its one register was the last
       flop of scan chain 0, which the second placement had pulled 181 um
       west, towards the scan output pins in the north-west corner, and no
       constraint held the tree's slew.
     - serious
     - A0's constraints set an 80 ps clock-path limit, which the B0
       constraints inherit, and the project's clock-slew check holds every
       tree pin of both levels and revisions to it. The top holds its chain
       ends in place during the second placement, and both levels size the
       tree again on routed estimates. The slice bounds its tree wires and
       relays its bank feeds (plan, section Clock transition). A0 was
       rebuilt for release 1.1. The worst tree pin is now 78.2 ps at the top
       and 56.3 ps in the slice, and the B0 top passes sign-off's
       electrical check.
     - sign-off's electrical check of the B0 top at every corner and mode,
       ``make own-clock-slew``, ``make own-slew-top-b0``, runs record Clock
       tree and chain ends
   * - R28
     - Seven mutants of the slice's own draw survived the testbench (3 of
       30 over all logic, 4 of 20 in control logic). They stopped the gap
       picker choosing stream 5, lost a stream's drop record, kept a
       restart from removing the request in preparation, and miscounted a
       26-slot gap. One took the write buffer's eighth entry out of bank 1's
       search. The search showed that this entry is never allocated, because
       the input queue stops issuing while the buffer holds more than five
       entries and an issued insert arrives one cycle later, so the buffer
       holds at most seven. The RTL's comment counts one insert too many.
     - minor
     - The gaps run drives every stream of slice 0 past its window behind
       a stalled egress, gaps of every length in every slice and two
       streams timing out together, and the restart run places a restart in
       every cycle against the request in preparation. Six mutants are now
       caught. The eighth write-buffer entry was dead logic in the frozen
       RTL, so its mutant stayed listed as a survivor in releases 1.0 and
       1.1. Release 1.2 removes the entry (256 flops and a clock gate in
       each slice), and the RTL comment and the plan's argument in its
       sections Write buffer and Verification now count the one insert in
       flight. That survivor goes because its logic is gone. No test and no
       setting of the mutant draw changed.
     - ``+test=gaps``, ``+test=restart``, sign-off's mutants check of the
       slice (29 of 30 with one proved equivalent, 20 of 20) and of the top
       (30 of 30, 20 of 20), runs record Slice survivors; for the removal,
       sign-off's mutants check of the slice drawn from release 1.2's RTL
       (30 of 30, 20 of 20), runs record Release 1.2
   * - P1
     - A0 repaired hold a few ps past its 5 ps, but B0 repairs each endpoint
       to its own target past 10 ps (8 ps in the slice, 4 ps at the top),
       so every A0 endpoint under 13 or 9 ps in A0's terms needs a B0
       change. In release 1.1 those endpoints were padded by thousands of
       A0 hold buffers, and the caps of 2,030 and 3,451 changes came from
       release 1.0's cell counts.
     - serious
     - The final reports count the endpoints under B0's own target by class
       (scan input, loop registers, other data, other). A class would be
       repaired in A0 to B0's target where B0 would spend more than half
       the cap on it with its slew changes. No class comes near it. Both
       caps are taken from release 1.2's A0 cell counts (plan, sections
       Hold repair and B0 preparation).
     - the final reports' hold histograms and the B0 changed-instance
       counts, runs records Hold repair on the routed layout and Release 1.2
   * - P2
     - The slice's 17 ps margin also covered the 4 to 6 ps by which its hold
       reads worse in flat timing of the top. At a margin of a few ps, an
       endpoint at +2 ps alone reads -2 to -4 ps flat at FF, and the
       flat-timing check fails A0.
     - serious
     - The slice's routed margin of 7 ps is the sum of the measured
       extraction difference and the flat loss (plan, section Hold repair).
     - the flat-timing check at FF on A0 (``make own-flat-timing``), runs
       record Release 1.2
   * - P3
     - A trunk designed to 80 ps cannot meet a 70 ps target read on
       sign-off's extraction, which read the worst trunk net 13.4 ps above
       the flow's own, and a gated leaf subtree already read 70.6 ps.
     - serious
     - Each trunk segment aims at about 56 ps on the flow's extraction, with
       coupling to the spine buses counted, and the 70 ps covers the leaf
       subtrees (plan, section Top clock distribution).
     - the clock-slew check at SS on sign-off's extraction
       (``make own-clock-slew``), runs record Top clock distribution
   * - P4
     - The clock pin stands over the east port region, about 375 um of
       trunk east of the west column's tap, four or five stages more than
       the east tap. Each column's registers hang off their own tap, so the
       difference becomes register spread and top-to-slice skew.
     - serious
     - The trunk runs to the middle column first and splits there east and
       west with equal stage counts, and each tap's arrival is derived at
       SS and FF (plan, section Top clock distribution).
     - the skew check and the register spread at SS on two placements, runs
       record Top clock distribution
   * - P5
     - With hold repaired only after routing, placement and global route
       show no hold-buffer count, and placement estimates read long clock
       nets at a fraction of their routed slew, so every trial would pass
       the early judgement.
     - serious
     - A trial hold repair on global-route estimates is counted and thrown
       away and read against the routed count by a measured offset, the
       trunk is judged on a trial route extracted as sign-off does, and
       slew is repaired again after the last hold repair.
     - ``make slice-hold-trial`` and ``top-hold-trial`` beside the routed
       counts, runs records Hold repair on the routed layout and Top clock
       distribution
   * - E1
     - Spare flip-flops set dont_touch before the clock tree is built stop
       the tree builder. Placed later as scan flops outside the chains, they
       fail the scan-chain check, which counts every scan flop against
       those stitched. Either way A0 does not build or does not pass its own
       checks.
     - serious
     - The spare flops enter after the tree stage as plain flops with the
       clock pin tied and the spares' prefix, and the scan-chain checks
       leave out exactly those flops and print how many.
     - A0's scan-chain check and scan shift check, and the spare check's
       counts (``make own-spares``)
   * - E2
     - The unused tie cell of each ``REVISION`` bit drives nothing, so
       synthesis removes it, and the placement stage's tie repair deletes
       every tie cell and places one at each load. The routed A0 then holds
       no tie-high beside bit 0, and A1 cannot read revision 1 without a new
       cell, which a metal-only change forbids.
     - serious
     - Both cells and their nets are kept through synthesis and set
       dont_touch before the tie repair, and the unused cell is placed
       beside the used one. The spare check confirms both cells of each bit
       side by side in the routed A0.
     - the spare check on A0, and A1's ``REVISION`` read in the bench on the
       A1 netlists. On the routed A0 the router found no access point on the
       tie-high cell's pin under the register unit's wires, so A1 takes bit
       0 from a spare inverter instead (plan, section Metal-only revision
       A1)
   * - E3
     - A spare check that requires every spare to be tied and unused fails
       A1 by design, since the patch connects a dozen to thirty spares, so
       ``make signoff`` cannot pass.
     - serious
     - On A1 the check reads the patch's list of used spares, checks them as
       connected as listed and every other spare as still tied and unused.
     - the spare check on A1, and once on an A1 with one unlisted spare
       connected
   * - E4
     - Putting A1's logic and tests into the shared RTL and bench behind a
       define breaks the requirements' rule for ECOs (section Verification
       and sign-off): the frozen design's RTL and scripts stay as they are.
     - serious
     - A0's RTL and bench freeze once the base-layer additions are in. A1's
       RTL and bench changes are the patch ``eco/seq_top_a1.patch``, which
       make applies to a copy, with A1's own design file and sign-off
       configuration (changed nets, spares used, masks changed).
     - ``git diff`` of ``rtl/`` and ``tb/`` from A0's freeze to release
       1.3 is empty, and A1's sign-off runs on the patched copy
   * - E5
     - The densest spares were aimed at the east port region, but the
       register unit has about 7,300 routed cells along the spine, its
       counters near the slices' pins and each slice's configuration copy
       by that slice's pins. With no cell added or resized, a spare drives
       only about 50 um at SS within 120 ps (an INVx1), so the nearest spare
       of a type can leave a patched net over the slew limit or the
       APB-to-core bound, found only after A0's base layers are fixed.
     - serious
     - Cluster density follows a query on the cells of the logic that late
       changes touch, wherever they stand. Each patched net is bounded by its
       driver type's reach at SS, and a trial A1 mapping is routed and
       checked for timing and slew on the candidate A0 before its base
       layers are released.
     - the trial mapping's runs record, and A1's slew and timing in
       sign-off
   * - F1
     - Stream s expects E and holds E+1 to E+SLOTS-1. E+SLOTS, judged in the
       cycle in which E is released, is dropped and counted as a duplicate,
       because the window check read the bitmap bit of the slot released in
       that cycle, which is still set. A message sent once inside the window
       is lost, and since a duplicate sets no drop flag, no retransmit
       request asks for it.
     - serious
     - The check ignores the bit of the slot that its stream releases in the
       judging cycle. The bank reads the released message at the end of that
       cycle and the commit stage writes the new one a cycle later, and a
       release taken from the write buffer retires its entry at once, so the
       write never overtakes the read.
     - ``+test=far_edge`` at every spacing from the head, with the head in
       the bank and in the write buffer. The slice pipeline model already
       judged this case by the interface's rule, so it did not show the
       fault of the RTL.
   * - F2
     - After a power-up with both resets at their minimum lengths, the core
       leaves reset about 14 ns after power-up, while the APB reset withdraws
       the front end's request only 20 to 30 ns after it. A request flop
       that powers up set, over holding registers that hold a write, is then
       performed, so a register leaves reset with a value that no master
       wrote.
     - serious
     - The core sees the APB reset through a synchronizer of its own and
       takes requests only once the APB domain is out of reset and the
       request has been seen low. The core reset leaves that state alone, so
       an access that waits across a core reset is still performed.
     - ``+test=reset_powerup`` from the forced power-up state, and the same
       run in the four-state simulator with those flops unknown
