Mutant survivors: cases, proofs and what stays open
===================================================

This record follows the partitions' mutant draws (the record Partition mutant
draws) and takes their survivors one at a time: lane bank survivor 17, queue
survivors 1 and 28, and the held-rewrite case, which caught lane bank mutant
93 by leaning on the bank's own timing. It also adds the latency runs over
seeds 1 to 6. Each mutant was applied to a scratch copy of the RTL, never to
``rtl/``, from the patches in ``tests/cases/mutants/``.

Lane bank survivor 17
---------------------

The mutant makes ``count_miss`` in ``rtl/ild_bank_tail.sv`` (line 141)
saturate at 2 instead of 3, so ``tail_count`` differs only in a miss cycle
with four or more tails and rewrites outstanding in one bank. The top adds the
counts of a thread's two banks and saturates the sum at 3, so the Tails field
of STATUS differs only while the mate bank has none outstanding. The
interface document (section Registers) gives the value of a read at one core
edge during the access, and a core-domain read takes several ``pclk`` cycles,
which is 27 to 45 core cycles at the estimated three to five.

A case must therefore hold four or more outstanding in one bank, and none in
its mate, over the whole read. The design does not allow that. ``stop`` holds
the thread's dispatch while anything is outstanding, a tail resolves as soon
as its predecessor does, and an open carry closes two cycles after its buffer
entry arrives, so the outstanding work drains within a few cycles. A monitor
in a scratch copy of the bench measured it on the runs that make tails, at
seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Longest run of cycles with three or more outstanding in one bank
     - Longest run of cycles in which STATUS Tails differs under the mutant
   * - ``latency``
     - 3
     - 0
   * - ``prefix``
     - 5
     - 1
   * - ``random``
     - 3
     - 0
   * - ``redirect``
     - 3
     - 1

No case was added, and the mutant passes all twelve runs. A port-level case
needs one of these rules:

- The interface names the core edge at which a read of a core-domain register
  samples, counted from a ``pclk`` edge of the access (for example the third
  ``clk`` edge after the ``pclk`` edge at which the request is raised). A case
  can then place that edge on the cycle with four outstanding.
- The Tails field holds the highest count since the last read of STATUS. This
  is an RTL change.

Queue survivor 1
----------------

The mutant holds ``accept_rewrite[1]`` at 1 in the rewrite decode of thread 0,
row 13 of the odd set (entry 27), so every write that bank 1 presents with
``wr_seq`` row 13 clears the entry's pending bit, even one that the queue does
not accept. A write that the queue accepts behaves as before, because a new
chunk sets the pending bit again from ``bank_wr_pending``. The two designs part
only when bank 1 presents row 13 without an accepted write while entry 27 is
pending. The bank presents a sequence number without a valid write only for a
stale chunk in S5, and a write that the queue refuses only in the cycle after a
redirect edge. Both come right after a redirect, which clears every entry of
the thread at the same edge, and the new stream cannot make entry 27 pending
for at least 13 cycles.

No sequence at the ports reaches the difference, so the mutant was put to the
equivalence checker instead. ``make equiv-mutant MUTANT=queue_1`` (in
``tools/equiv_mutant.mk``) synthesizes the mutated design flat, proves the
netlist equal to the mutated RTL register by register, and proves it equal to
the unchanged RTL from reset with free registers, both clocks, ``scan_en`` and
``test_mode`` held low.

The proof from reset was run on a scratch build with the same job (both
clocks, 2 threads, a budget of 1,500 s) and did not decide. The checker placed
the only differing point at the data input of ``pending_q[27]`` and found no
relation between the registers that closes the induction. The log's last
lines are kept with the tools (``tools/logs/equiv_mutant_queue_1.txt``): one
differing point, the data input of ``pending_q[27]``, 440 registers without a
partner, and the budget spent without a verdict.

An undecided proof is not a pass, so survivor 1 stays, judged equivalent by
the reasoning above alone. The proof of the netlist against the mutated RTL
was not run, because the second proof had already failed to decide. The
target was not run as a whole, only its steps by hand, and it was not seen to
fail on a mutant that differs.

Queue survivor 28
-----------------

The status byte is no longer stored: ``rtl/ild_queue_write.sv`` writes macro
bits 45 and 44 as 0, and the specification (section Queue, Organisation)
gives them as spare. The queue's draw was run again on that RTL (commit
``30e7ba0``) with the bench of this record.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 282 s
   PASS  bench        15 of 15 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 366 s
           note: survivor 1 (all): rtl/ild_queue_write.sv:109: u_write.accept_rewrite[1] stuck at 1 in 'hit && accept_rewrite[Bank]', in the logic of u_write.g_thread[0].write_rewrite

Survivor 28 is gone from the draw, its place taken by a mutant of the decode
output that the ``reset_apb`` run catches, and no new survivor appears. The
lane bank's draw was run again as well, because the held-rewrite case changed
(see below).

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Survivors after
   * - Queue
     - 28 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20
     - 1
   * - Lane bank
     - 29 of 30
     - 29 of 30
     - 20 of 20
     - 19 of 20
     - 17, 93

The held-rewrite case at the ports
----------------------------------

The case sent the prefix chunk and seven NOP chunks of the redirect sweep,
redirected the thread 10 to 14 cycles after the first pair and required the
new stream's first chunk to take exactly 14 cycles, or 15 at delay 11. That
exception is the cycle in which the tail's rewrite request comes after the
redirect edge and its skipped dispatch still acts, which is the bank's own
timing and is not given at the ports.

The case now checks only what the ports show. Every window of the new stream
is checked for order, bytes and marks as in every run. ``REWRITES`` must rise
by 0 or 1, because only the odd chunk beside the prefix chunk can run ahead of
its entry. The new stream's first chunk, sent in the cycle after the redirect,
must take at least 14 cycles and at most 14 plus the rewrites requested: the
old stream's tails and rewrites are dropped at the redirect, and each request
skips at most one dispatch. The delays run from 9 to 15.

.. list-table:: First chunk of the new stream, thread 0 (thread 1 is the same)
   :header-rows: 1

   * - Redirect delay
     - ``REWRITES`` rise
     - Bound
     - RTL
     - Mutant 93
   * - 9, 10
     - 0
     - 14
     - 14
     - 14
   * - 11
     - 1
     - 14 .. 15
     - 15
     - 15
   * - 12, 13
     - 1
     - 14 .. 15
     - 14
     - 15
   * - 14, 15
     - 1
     - 14 .. 15
     - 14
     - 14

At the ports mutant 93 looks like the RTL at delay 11: one rewrite requested
and one cycle more. The case therefore no longer catches it, and the mutant
passes all twelve runs. Longer streams do not help. Over 120 random patterns
of prefix runs at delays 9 to 19, the mutant never took more than 16 cycles
and the RTL never more than 15. A bound of 15 would still not hold in general,
because both banks of a thread can request a rewrite in the cycle after the
redirect edge, which gives 16.

To catch mutant 93 at the ports, the interface needs this rule: the first
chunk of a new stream, handshaken in the cycle after its redirect, with the
other thread idle, ``dec_ready`` high and no extra prefix pass, reaches decode
in exactly 14 cycles. The RTL misses it by one cycle at delay 11, because the
request of a tail that resolves at the edge before the redirect edge skips a
dispatch of the new stream, although its rewrite is then dropped. Ignoring
rewrite requests in the cycle after a redirect of the thread would make the
rule hold. The alternative without an RTL change is to give in the
specification the cycle in which ``rw_req`` pulses after its tail resolves,
and that a redirect clears the skip counter, so that a case may count cycles
from the stall rules.

The bound was seen to fail on a bad input:
``tests/cases/mutants/skip_twice.patch`` makes a request of an odd bank skip
two dispatches, and ``make latency-case`` now runs it and requires the bench
to fail.

.. code-block:: text

   held rewrite: thread 0, redirect 11 cycles after the first pair, 1 rewrites, first byte of the new stream after 16 cycles (14 .. 15)
   ERROR t=3170000 cycle 2850: thread 0: redirect 11 cycles after a pair with a tail, new stream's first byte after 16 cycles, expected 14 .. 15
   BENCH FAIL

Latency over seeds
------------------

``make latency-seeds-rtl`` and ``make latency-seeds-routed`` (in
``flow/check_routed.mk``) run the port latency check of ``make latency-rtl``
and ``make latency-routed`` at each seed of ``LATENCY_SEEDS`` (1 to 6), each
seed in its own folder ``build/checks/latency/rtl_seedN`` or
``routed_seedN``. Every seed runs even after one fails, each prints its
figure, and the target fails if any seed failed.

Both targets pass at every seed, each with ``FIGURE latency_cycles 14`` and
all 32 measured chunks at 14 cycles at the ports. The times are for the three
runs of a seed, with the simulator on 1 thread for the RTL and 2 for the
routed netlists, beside other runs on the same machine, so they vary. The
whole routed target took 5 min 25 s, and the RTL target 27 s.

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL figure and verdict
     - RTL time (s)
     - Routed figure and verdict
     - Routed time (s)
   * - 1
     - 14, PASS
     - 5
     - 14, PASS
     - 78
   * - 2
     - 14, PASS
     - 4
     - 14, PASS
     - 71
   * - 3
     - 14, PASS
     - 5
     - 14, PASS
     - 33
   * - 4
     - 14, PASS
     - 5
     - 14, PASS
     - 68
   * - 5
     - 14, PASS
     - 4
     - 14, PASS
     - 39
   * - 6
     - 14, PASS
     - 4
     - 14, PASS
     - 36

The seed changes the bytes of every stream but not the timing of the latency
run, which sends the same chunks at the same cycles, so every seed measures
the same 32 handshakes.

``make latency-case`` still sees each of its bad inputs fail, the new one
included:

.. code-block:: text

   port latency latency_15: latency/figure, latency/ports failed and nothing else, check seen to fail, in 0.0 s
   port latency two_cycle_carry: bubble/back_to_back_t0, bubble/bench, bubble/refused failed and nothing else, check seen to fail, in 1.2 s
   port latency missing: could not run and said why, as the bad input must
   port latency skip_twice: latency/bench failed and nothing else, check seen to fail, in 0.9 s

Bench
-----

The sign-off bench of the top (``--only lock,design,bench``) passes on the
RTL with the new case, 16 of 16 items, in 123 s, with the figures
``bench_latency_cycles=14``, ``bench_burst_bytes_per_cycle=64`` and
``bench_decode_bytes_per_cycle=32``.

Weaknesses
----------

- Lane bank survivor 17 stays: no case at the ports can see it while the
  sampled edge of a STATUS read is open.
- Lane bank mutant 93 is no longer caught. The lane bank's draw drops from 20
  to 19 of 20 in control logic, still above the bar of 14.
- Queue survivor 1 is judged equivalent by reasoning alone. The proof from
  reset did not decide in 1,500 s, and ``make equiv-mutant`` has not been run
  whole or seen to fail on a mutant that differs.
- The tail-chain and tail-stop cases of the latency run still count cycles
  from the bank's stall and resolve timing (the cycles of their comments),
  which the interface does not give either.
- The bench's own runs inside the sign-off stay at seed 1. The latency
  targets cover seeds 1 to 6 for the latency, bubble and workload runs only,
  and a seed varies the bytes of the latency run but not its timing.
