Partition mutant draws: tests for the lane bank's tail control
=============================================================

The partitions are tested where they stand, by the top's testbench, and each
has its own draw of 30 mutants (20 more in control logic). Before this work
the lane bank's draw caught 28 of 30 and 18 of 20, with four survivors in
``rtl/ild_bank_tail.sv``. The latency run gained three directed cases, and the
full sign-off of the lane bank (run B13, second run) then caught 29 of 30 and
20 of 20, the queue's 28 of 30 and 20 of 20, and the top's 27 of 30 and 19 of
20.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Case that now catches it
   * - 110, line 136
     - ``tails_miss != 0`` stuck at 0, so a held tail raises no ``stop``
     - a chunk sent 8 or 9 cycles after a pair with a tail must wait out the
       two cycles of ``stop`` (at least 24 less the gap)
   * - 93, line 87
     - ``rewrites_held != 0`` stuck at 0, so a stale rewrite is sent at a
       redirect instead of dropped
     - after four pairs and a redirect 10 to 14 cycles later, the new
       stream's first chunk must take exactly 14 cycles
   * - 13, line 175
     - ``hit_valid`` stuck at 0 while one tail is held and S5 holds another
     - five pairs with prefix runs of 6, 10 and 6 bytes, cut by a redirect
       11 to 17 cycles later; ``REWRITES`` must count the odd chunks
       resolved before the redirect

Each case was seen to fail with its mutant applied to a scratch copy of the
RTL, and the real RTL passes all twelve runs on seeds 1 to 3.

Weaknesses
----------

- The exact 14 cycles of the held-rewrite case at delays 12 to 14 assume that
  the tail's rewrite request is raised by cycle 12. That is the bank's own
  timing, which the specification does not give.
- Survivor 17 of the lane bank (line 141, ``tail_count`` saturating at 2
  instead of 3 on a miss cycle) shows only in the Tails field of STATUS, while
  four or more items are outstanding for about a cycle. The interface leaves
  the sampled core edge of a STATUS read open, so no port-level check relies
  on it.
- Survivors 1 (``ild_queue_write.sv`` line 109, the cell for thread 0, odd
  row 13) and 28 (line 64, the status byte's pending bit) of the queue were
  judged equivalent at the ports by reasoning and by a monitor in a scratch
  copy, not by a proof: the row is only written in ways that cannot leave it
  pending, and the read side never reads macro bits 45 and 44.
- The directed cases run at seed 1 inside the sign-off, which has no seed
  option for its bench.
