Repairs of release 1.5.2, runs B35 and T42
==========================================

Release 1.5.2 mends two figures that release 1.5.1 made worse: the number of
``pclk`` cycles after ``rst_n`` rises during which the APB side still sees the
core in reset, and the lane bank's clock skew at SS. The first is an RTL change
in the top's APB register block, the second a change of the lane bank's clock
tree stage. The new top then needed a third change, in its hold repair on the
routed layout, to keep the budget table passing. The queue is unchanged, and its
layout Q35 was rebuilt byte for byte. Every repair of release 1.5.1 is kept.

Release of the core as the APB side sees it
-------------------------------------------

**Cause.** Release 1.5.1 took ``core_alive`` through ``u_core_reset_seen``, an
``ild_reset_sync`` that the core reset cleared and ``pclk`` released, and then
through the two-flop ``u_core_alive_sync``. The core's release therefore reached
``core_alive`` at the fourth ``pclk`` edge after the core's reset synchronizer
released, where release 1.5 took two. Core-domain reads completed with an error
up to 4.1 ``pclk`` cycles after ``rst_n`` rose.

**Fix** (commit ``e0645a0``). ``u_core_alive_sync`` samples the core reset
state again, as in release 1.5, and its output is the release path. Beside it,
the core reset sets ``core_reset_flag`` at once, and the first ``pclk`` edge
after the core's release clears it. The flag passes through the two-flop
``u_core_reset_flag_sync``, which is held clear while ``u_core_alive_sync``
shows the reset, so the flag never delays the release. ``core_alive`` is high
when the first synchronizer shows the core out of reset and the second shows no
flag. A reset too short for ``u_core_alive_sync`` to see still takes
``core_alive`` low at the second ``pclk`` edge after it falls, for one cycle.
The flag is cleared by the first edge after the release rather than by its own
synchronizer's output, so such a reset holds ``core_alive`` low for one cycle
and not three.

The crossing list gives the core reset state into ``u_core_alive_sync`` the
scheme ``synchroniser`` and the flag's chain the scheme ``reset``, gated by the
first synchronizer's output. The sign-off's crossings item passes 10 of 10 on
the new top.

**Test.** The own bench's new test ``reset_release`` holds ``rst_n`` low for
60 ns and runs core-domain reads back to back, STATUS0 and CHUNKS0 in turn,
from two ``pclk`` cycles before the rise, with the rise at 40 points across one
``pclk`` period, in two sweeps. A read that completes with an error more than
three ``pclk`` cycles after the rise fails it, as does an error after a normal
read, a normal read before the rise or a wrong value. On the repaired RTL it
passes at all 80 points (one error read after each rise, the latest 1.99
``pclk`` cycles after it), also with ``PREFIXES_PER_PASS`` = 2. With release
1.5.1's block put back (``tests/cases/own_bench/reset_release.patch``) it fails
at all 80 points, 80 of its 160 error reads after the rise coming late, the
latest 3.99 cycles after it, and ``make own-bench-case`` requires that failure.
The tests of the waiting access, ``reset_long`` and ``reset_short``, pass
unchanged, and their undone-repair patch was written again for the new block.

Lane bank clock skew
--------------------

**Cause.** The sign-off's skew is the spread of the clock arrivals over the
bank's registers. In layout B34 every register stood between 143.6 and 161.7 ps
at SS except ``stop``, at 179.3 ps, so the skew read 35.6 ps where the rest
spread over 18.1 ps. The tree stage gives an entry-port register whose path
misses setup a clock two buffers later (``bank_late_leaf_*``). On B34 the path
from ``ent_seq[4]`` to ``stop`` missed setup when the late registers were
picked, before any repair, and ``stop`` got the late clock. After the stage's
own setup repair that path met setup by 44.5 ps with the late clock, so about
12 ps without it. Layout B33 of release 1.4 had no late register.

**Fix** (commit ``4e7aa9b``). The tree stage repairs setup once before it
picks the late registers, so only a register whose entry-port path repair
cannot close gets the later clock. Layout B35 has none, and reads:

.. list-table:: Lane bank, release 1.5.1 (B34) and release 1.5.2 (B35), sign-off at SS unless marked
   :header-rows: 1

   * - Figure
     - B34
     - B35
   * - Clock skew at SS (target 8.5 ps, listed miss 22.9 ps)
     - 35.6 ps
     - 18.3 ps
   * - Insertion at SS / FF (target 169.4 / 105.1 ps)
     - 154.1 / 99.6 ps
     - 154.3 / 99.9 ps
   * - Setup at SS / hold at FF
     - +12.7 / +10.8 ps
     - +20.0 / +9.7 ps
   * - Hold buffers (target 956)
     - 671
     - 716
   * - Power (TT, workload)
     - 7.864 mW
     - 7.905 mW

Budget margin of the new top
----------------------------

**Cause.** On the first top laid out on B35 and the new RTL (run T41),
``make budget-table`` read a least margin of -9.3 ps at ``wr_data[32]`` of
``u_bank1`` (hold at FF), with four budgets kinder than flat timing. The bits
with the least margins all reach the queue's register files without a cell of
the top. On T40 the two worst of them passed a hold buffer of the top (17.9 and
16.7 ps). The top's repair meets the queue's write budget on the budget views
and had padded them where the bank's clock pin stood early. On T41 the banks'
pins stood later against the queue's (73.8 against 101.4 ps at FF, where T40
had 56.9 against 92.5 ps), so the repair left the bits bare, but flat timing
against the bank's own slack still needed the buffer. The budget table's
margin is the slack at the queue pin on the budget views, plus the queue's own
slack at that input, less the bank's own slack at its output: for
``u_bank1/wr_data[32]`` 32.3 + 14.0 - 55.7 = -9.4 ps, against -9.3 ps by the
budget table.

**Fix** (commit ``944d25f``). The top's hold repair on the routed layout
computes that margin at every queue pin that a bank output reaches through the
top's wires and buffers, from the partitions' port timing at FF, and puts a
delay cell at the queue pin where it is under 5 ps. On the new top (run T42)
it padded 26 bits, and ``make budget-table`` reads a least margin of +5.1 ps
(``u_bank1 wr_data[41]``), with no budget kinder than flat timing.

Not done
--------

The new tests run at seed 1 only. The simulator resolves every synchronizer at
once, so the extra cycle that a metastable first stage can add to the release
or to the error is not exercised. ``reset_release`` reads STATUS0 and CHUNKS0,
which are both 0 after the reset, so a stuck-at-0 read path would pass it.
