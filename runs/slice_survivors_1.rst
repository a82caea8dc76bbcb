Slice survivors, first pass
===========================

The slice's own mutant draw in the clean rebuild ``signoff_clean_2`` left
seven survivors, within the bars (27 of 30 over all logic with one more
proved equivalent, 16 of 20 in control logic). They sat in the gap picker,
the window's drop record, the gap timer's stall and restart terms, the
rotation that counts a gap, and the write buffer's search for the oldest
write. The bench never drove a stream past its window while the egress was
stalled, never ran gaps of every length, never let two streams of one slice
time out together, and never placed a restart against a request in
preparation.

The gaps and restart runs now do all four (plan, section Verification). The
RTL did not change. Each new check was first seen to fail on the mutant,
applied by hand to a scratch copy of the RTL built without assertions, and
then on the sign-off command's own mutant netlist. Every run also ends when
the block does not become idle, because a gap-timer mutant had hung the
gaps run to its time limit.

.. list-table:: slice_survivors_1, how each survivor is caught
   :header-rows: 1

   * - survivor
     - fault
     - caught by
   * - 3
     - the gap picker never chooses stream 5
     - gaps run, two streams timing out together (stream 5's request seen
       0 times)
   * - 21
     - stream 3's drop flag is never set
     - gaps run, window overrun behind the stalled egress (stream 3
       released up to 0x20 after the stall, expected 0x32)
   * - 93
     - stream 0's drop record is overwritten by any record
     - gaps run, the duplicate after the last drop clears the flag early
   * - 104
     - stream 7's timer ignores its drop flag
     - gaps run, window overrun (stream 7 released up to 0x20, expected
       0x3a)
   * - 106
     - a 26-slot gap is counted wrong
     - gaps run, gap lengths (request with count 26 seen 0 times)
   * - 102
     - a restart no longer removes the request in preparation
     - restart run, a restart 34 cycles after the gap removed the request
       and one 33 cycles after it did not; also seen with seeds 2, 3, 13
       and 27
   * - 1
     - the write buffer's eighth entry is taken out of bank 1's search
     - not caught; the entry is never allocated (plan, section
       Verification; design review R28)

The eighth-entry argument was also run as a scratch model check of the
write buffer against its mutated copy, with the commit stage driven only
while the buffer accepts and every other input free. The two were equal,
and the same check on the seventh entry failed at step 9. That check used
4-bit messages and a plain clock in place of the clock gate, and it is not
part of the repository.

``make bench`` took 15.7 s for all eleven runs before and 16.5 s after. The
sign-off command, ``--only bench,coverage,mutants -j 4``, then gave:

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all logic
     - mutants, control logic
     - lines, branches
   * - slice, before (``signoff_clean_2``)
     - 27 of 30, 1 proved equivalent
     - 16 of 20
     - 99.41%, 99.04%
   * - slice, after
     - 29 of 30, 1 proved equivalent
     - 20 of 20
     - 99.41%, 99.04%
   * - top, before (``signoff_clean_2``)
     - 30 of 30, 1 proved equivalent
     - 20 of 20
     - 99.71%, 99.21%
   * - top, after
     - 30 of 30, 1 proved equivalent
     - 20 of 20
     - 99.71%, 99.21%

::

   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note: survivor 1 (all): rtl/seq_slice_write_buffer.sv:124: '~|(candidate[b] & earlier[e])' stuck at 0, in the logic of u_write_buffer.oldest

The lines and branch left uncovered at both levels are the write buffer's
lines 199 and 200, inside its own assertion that no two waiting entries hold
the same slot, which only a faulty buffer would reach.
