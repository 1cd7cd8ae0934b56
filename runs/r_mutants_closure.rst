Mutant survivors: cases, proofs and what stays open
===================================================

This record follows the partitions' mutant draws (the record Partition mutant
draws) and takes their survivors one at a time: lane bank survivor 17, queue
survivors 1 and 28, and the held-rewrite case, which caught lane bank mutant
93 by leaning on the bank's own timing. It also adds the latency runs over
seeds 1 to 6, the rewrite timing that the specification now states with the
exact held-rewrite figure that follows from it, and the top's survivors 27 and
101. Each mutant was applied to a scratch copy of the RTL, never to ``rtl/``,
from the patches in ``tests/cases/mutants/``.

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

Survivor 28 inverts the pending bit of the status byte that the queue writes
into macro bits 45 and 44. The read side never reads those bits, so the
mutant is equal to the design at the ports. A change that wrote the bits as
0 was tried (commit ``30e7ba0``), and the queue's draw on it caught 29 of 30
and 20 of 20, with survivor 1 alone left:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 282 s
   PASS  bench        15 of 15 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 366 s
           note: survivor 1 (all): rtl/ild_queue_write.sv:109: u_write.accept_rewrite[1] stuck at 1 in 'hit && accept_rewrite[Bank]', in the logic of u_write.g_thread[0].write_rewrite

The change was withdrawn, because no cell drives those pins alone and the
change moved the queue's routing over its limits (review row R21, runs Q10 and
Q11). The specification (section Queue, Organisation) now says why the unread
copy is stored. Survivor 28 is back in the draw, equal to the design at the
ports by the reasoning above, and not proved: it stays listed.

The lane bank's draw was run again as well, because the held-rewrite case
changed (see below).

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Survivors after
   * - Lane bank, port-only held-rewrite case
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

The rewrite rule and the exact held-rewrite figure
--------------------------------------------------

The bound of 14 plus the rewrites requested let mutant 93 through, because
the specification did not say when ``rw_req`` pulses or what a redirect does
to the skip counter. The RTL was read (``ild_bank_tail``, ``ild_lane_bank``,
``ild_dispatch`` and ``ild_resolver``), and the specification, section Tails
and rewrites, now states what it does, unchanged:

- A tail that resolves at edge ``r`` raises ``rw_req`` in cycle ``r+1``, and
  the pulse raises the skip counter at edge ``r+2``.
- A tail that has not resolved before the redirect edge ``n+1`` is dropped
  without a request. A tail that resolved at edge ``n`` still pulses in cycle
  ``n+1``, and that pulse still skips a dispatch, although its rewrite is
  dropped.
- The redirect drops every waiting rewrite and clears the skip counter at
  edge ``n+1``, and ``stop`` no longer counts the old stream from cycle
  ``n+2``.

The new stream's first chunk, handshaken in cycle ``n+1``, therefore takes
``14+q`` cycles, with ``q`` the banks that pulse in cycle ``n+1``. In the
held-rewrite case the pair is handshaken in cycle 0, and the odd chunk is the
tail of the redirect sweep, which resolves at edge 11 and pulses in cycle 12.
A redirect in cycle ``d`` has its edge at ``d+1``.

.. list-table:: First chunk of the new stream, each thread
   :header-rows: 1

   * - Delay ``d``
     - ``REWRITES`` rise
     - Pulse in cycle ``d+1``
     - Figure checked
     - RTL
     - Mutant 93
   * - 9
     - 0, dropped unresolved
     - no
     - 14
     - 14
     - 14
   * - 10
     - 0, resolved at the redirect edge
     - no
     - 14
     - 14
     - 14
   * - 11
     - 1
     - yes
     - 15
     - 15
     - 15
   * - 12
     - 1
     - no, the pulse falls in the redirect cycle
     - 14
     - 14
     - 15
   * - 13 to 15
     - 1
     - no
     - 14
     - 14
     - 15 at 13, 14 at 14 and 15

``held_rewrite_case`` now requires both figures exactly, ``REWRITES`` rising
by 1 from delay 11 on and the first chunk taking 15 cycles at delay 11 and 14
at every other delay. Mutant 93 keeps a rewrite that is still waiting at the
redirect edge, and that rewrite holds ``stop`` until it is sent, which costs
the new stream one cycle at delays 12 and 13.

The latency run of the port latency check (``scripts/port_latency.py``
with ``--test latency``, the simulator on one thread) passes on the RTL at
seeds 1, 2 and 3, each with ``FIGURE latency_cycles 14``, and every held-rewrite
line reads as the table. It fails with ``bank_93.patch`` applied and on
nothing else, four errors, one at each of delays 12 and 13 on each thread:

.. code-block:: text

   held rewrite: thread 0, redirect 12 cycles after the first pair, 1 rewrites (expected 1), first byte of the new stream after 15 cycles (expected 14)
   ERROR t=3350000 cycle 3012: thread 0: redirect 12 cycles after a pair with a tail, new stream's first byte after 15 cycles, expected 14
   port latency: port latency bank93: latency/bench failed and nothing else, check seen to fail, in 0.9 s

``skip_twice.patch`` still fails, now with 16 cycles against exactly 15 at
delay 11 on both threads.

Top survivors 27 and 101
------------------------

Both come from the top's draw of the last full sign-off. Each was applied to a
scratch copy through a patch in ``tests/cases/mutants/`` that picks the one
drawn instance by its path in simulation (``top_27.patch``,
``top_101.patch`` and ``top_101_hold.patch``).

Survivor 27 reads bit 3 of the skid chunk's epoch as 0 in the look-ahead match
of ``u_bank3`` (``rtl/ild_lane_bank.sv``, line 104). A live skid chunk has the
thread's epoch, which is also the look-ahead epoch, so the mutant can only
miss a load, and only while the epoch is 8 or more. A false match needs the
two epochs to differ in bit 3 alone, so the chunk is stale and is dropped at
the next edge whether or not it loaded. A missed load is made up in S0 one
cycle later. ``stop`` is high in every cycle in which a chunk waits in the
skid and in the cycle in which it leaves, so the head on the look-ahead port
does not change before S0 compares it. A monitor in the scratch copy counted
the missed loads:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles with a live skid load missed
     - Chunks that left the skid without it
     - Loaded in S0 the next cycle
     - False matches
     - Bench
   * - ``latency``
     - 8
     - 4
     - 4
     - 0
     - PASS
   * - ``redirect``
     - 8
     - 5
     - 5
     - 0
     - PASS
   * - ``prefix``, ``random``
     - 0
     - 0
     - 0
     - 0
     - PASS

No case at the ports can catch survivor 27, and none was added.

Survivor 101 holds ``done`` of ``u_bank1.g_lane[2].u_lane`` at 0 in
``done <= done || found;`` (``rtl/ild_lane.sv``, line 100). Read literally,
lane 2 forgets that it has finished, and a later pass that sees only prefixes
overwrites its window. That mutant fails the ``prefix`` run at cycle 116 in the
simulator and in Verilator, at seed 1, while the draw's mutant passed the same
run with 0 errors. The draw's mutant therefore acts elsewhere in the logic of
``done``. The one reading found that passes every run is the hold path, in
which ``done`` falls to 0 in a cycle without a chunk in S2. That changes
nothing at the ports, because every chunk clears ``done`` as it enters S2, and
the window written while S2 is empty lands in D1 after D2 has taken the last
chunk. With ``top_101_hold.patch`` the ``prefix`` and ``random`` runs pass.

The case ``finished_lane_case`` (``prefix`` run) was added for the literal
reading. Both chunks of a pair hold six NOPs, nine 66h bytes and a NOP, so
lanes 2 to 5 end at their own NOP in the first pass, see only prefixes in the
second, and lane 6 forces a third. A bench cut down to this case alone passes
on the RTL and fails with ``top_101.patch``:

.. code-block:: text

   ERROR t=82000 cycle 74: thread 0 stream byte 18 (chunk 1, window byte 2): data 90 start 1 end 0 parity 0, expected 90 start 1 end 1 parity 0
   prefix finished lanes: thread 0, 1 errors
   BENCH FAIL

The whole ``prefix`` run passes on the RTL at seeds 1, 2 and 3, each with
``prefix finished lanes: thread 0, 0 errors`` and the same for thread 1. The
draw was not run again, so it is not known whether the drawn mutant 101 is
now caught. By the hold-path reading it cannot be.

Bench after these changes
-------------------------

``signoff run -j 4 signoff/ild_top.toml --only lock,design,bench`` passes on
the RTL with both changed cases:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        16 of 16 items passed, 107 s
   figures: bench_burst_bytes_per_cycle=64 bench_decode_bytes_per_cycle=32 bench_latency_cycles=14

Weaknesses
----------

- Lane bank survivor 17 stays: no case at the ports can see it while the
  sampled edge of a STATUS read is open.
- Lane bank mutant 93 is caught again by the exact held-rewrite figure, but
  the lane bank's draw was not run again to confirm it.
- The top's survivor 27 stays, as no case at the ports can see it. Survivor
  101 is caught by the new case only under the literal reading, and the draw
  was not run again. Under the hold-path reading it stays, as the ports cannot
  see it either.
- The held-rewrite figure rests on the tail resolving at edge 11, which the
  case takes from the stall and resolve timing of the redirect sweep. The
  exact ``REWRITES`` rise checks that edge, but only indirectly.
- Queue survivor 1 is judged equivalent by reasoning alone. The proof from
  reset did not decide in 1,500 s, and ``make equiv-mutant`` has not been run
  whole or seen to fail on a mutant that differs.
- The tail-chain and tail-stop cases of the latency run still count cycles
  from the bank's stall and resolve timing (the cycles of their comments),
  which the specification gives only through its stage table and pass rules.
- ``make latency-case`` does not run ``bank_93.patch``. It was seen to fail
  by hand only.
- The bench's own runs inside the sign-off stay at seed 1. The latency
  targets cover seeds 1 to 6 for the latency, bubble and workload runs only,
  and a seed varies the bytes of the latency run but not its timing.

Release 1.2 survivors
---------------------

Release 1.2's full sign-off (run V6) left six survivors: lane bank 23, queue
1 and 28, and top 20, 27 and 102. Each was written as a patch in
``tests/cases/mutants/``. The top's survivors that sit in a partition were
written for the partition's module, so that a proof at that level holds for
every instance: ``top_27_all_banks.patch`` mutates the skid match of every
bank, and ``top_102.patch`` mutates lane 2 of every bank in the hold-path
reading. ``top_102_literal.patch`` holds the literal reading, which the
finished-lane case of the ``prefix`` run catches.

Lane bank survivor 23
~~~~~~~~~~~~~~~~~~~~~

The mutant lets any open lane of the upper half open a chain that crosses
into that half (``rtl/ild_exit_map.sv``, line 47). The case
``tests/cases/closed_exit/ild_closed_exit_tb.sv`` sends pairs of NOP chunks
with a gap after each pair, so the odd chunk enters S2 without look-ahead.
Every other odd chunk holds fourteen NOPs and ``B0 8B``. The chain from every
entry then ends exactly at byte 15 with ``mov al, imm8``, and lane 15, which
sees 8Bh with its ModRM byte in the next chunk, is open in the same half.
The exit must be closed at 0.

``make closed-exit`` runs the case through the bank shadow at gaps of 1, 2
and 12 cycles, and ``make closed-exit-case`` runs it with ``bank_23.patch``
and requires ``map_exit`` to differ from release 1.1 and no other port. Both
pass in about a second each and run in CI.

.. code-block:: text

   bank-shadow: gap1/1               PASS      0      0.7     369           0  -
   bank-shadow: gap2/1               PASS      0      0.6     432           0  -
   bank-shadow: gap12/1              PASS      0      0.5    1062           0  -
   bank-shadow: PASS in 1.1 s, every output of every bank equal to release 1.1

   bank shadow ild_closed_exit_tb.dut.u_bank1.u_bank_shadow: port map_exit differs in cycle 63: bank f83def7bdef7bdef7bde, release 1.1 f8000000000000000000
   bank-shadow: map_exit differs and no other port, as it must; check seen to fail, in 1.1 s

The mutant is caught at the lane bank's ports only. The bench also checks
every decoded byte with its start and end marks, and that the pair after a
closed chunk takes as long as the pair after a control chunk. Both hold with
the mutant at every gap tried (0 to 6, 8 and 12 cycles): 14 cycles on thread
0 and 13 on thread 1. The mutated exit names lane 14 as open, the carry
decoder finds the length of ``mov al, imm8`` there, and the successor's entry
comes out at 0 in the same cycle as before. A case at the top's ports alone
would need a chunk in which the carry decoder's answer comes later than the
closed exit, and none was found.

Proofs
~~~~~~

``make equiv-mutants`` proves a list of mutants, each ``NAME`` or
``NAME:LEVEL``, one after another, and writes each verdict to
``build/equiv_mutant/summary.txt``. A level below the top takes the
partition's inputs as free, so a proof there holds at the top, but a
difference found there may not be reachable from the top. The target passes
only if every mutant is proved equivalent, which makes it fail on any
survivor that a test could catch (bank 23 here). The run below had 2 threads
and a budget of 600 s for each proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Netlist against mutated RTL
     - Mutated netlist against the RTL, from reset
     - Time (s)
   * - Bank 23
     - lane bank
     - equivalent
     - not equivalent, first at ``map_exit[46]``
     - 99
   * - Queue 28
     - queue
     - equivalent
     - not equivalent at ``wdata_in[44]`` of the four ``u_macro0``
     - 18
   * - Top 20
     - queue
     - equivalent
     - not equivalent at ``u_set_t1_odd.u_macro0.wdata_in[44]``
     - 18
   * - Top 27
     - lane bank
     - equivalent
     - not equivalent, first at ``stall``
     - 128
   * - Top 102, hold path
     - lane bank
     - equivalent
     - undecided at 600 s, and again at 1,500 s on 3 threads
     - 555, 1,095
   * - Queue 1
     - top
     - equivalent
     - undecided at 600 s
     - 717

Every netlist was proved equal to its mutated RTL, so the second column
speaks of the RTL. No survivor was proved equivalent. The results read as
follows.

- Bank 23 is a real difference, and the closed-exit case now catches it.
- Queue 28 and top 20 change only the status bits that the queue writes into
  bit 44 of each ``u_macro0``. The checker compares the register files at
  their pins, so it reports the write data. The read side
  (``ild_window_align``) takes bits 0 to 43 of each macro word and never 44
  or 45, so neither mutant reaches a port. This stays a judgement from the
  RTL, and no proof with a model of the register file was tried.
- Top 27 differs at the lane bank's ``stall`` once the look-ahead epoch
  differs from the skid's in bit 3 alone. The bank's inputs are free at
  that level, and at the top a live skid chunk always carries the thread's
  epoch, which the look-ahead port carries too. Whether the top can reach
  the difference was not proved, because no proof of this mutant at the top
  was run.
- Top 102 in the hold-path reading: the checker found neither a trace nor a
  relation between the registers. The difference stays at the data input of
  ``g_lane[2].u_lane.done``.
- Queue 1: as in release 1.1, the only differing point is the data input of
  ``pending_q[27]``, with 436 registers without a partner. The budget ran
  out without a verdict.

An undecided proof is not a pass, so top 102 and queue 1 remain survivors.
Top 27, queue 28 and top 20 also remain survivors: none is proved
equivalent at the ports, and no case catches them.

Register file clock trace
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 gates the queue's registers, and the queue's clock tree can put
a set of register files in a gated subtree. The routed check
(``make check-routed``) now traces every ``rclk`` and ``wclk`` pin of the
sixteen register files in the routed queue back to its ``clk`` port. The
trace passes through buffers and inverters alone, which it identifies as the
one-input cells of the kit's buffer libraries with function ``A`` or ``!A``.
At the top it continues from the queue's ``clk`` pin to the top's ``clk``
port. Any other cell on the way fails the pin and is named.
``make macro-clock-case`` gives it a queue netlist in which one set hangs on
a clock gate, and runs in CI.

On the release 1.2 layouts of run V6 (read from that build):

.. code-block:: text

   routed: PASS  macroclock/ild_queue: 32 of 32 clock pins of 16 register files reach port clk through buffers and inverters alone (4 to 4 cells deep)
   routed: PASS  macroclock/ild_top: 32 of 32 clock pins of 16 register files reach port clk through buffers and inverters alone (9 to 9 cells deep)

   routed:       u_set_t1_odd.u_macro0/rclk: blocked by u_set_t1_odd.u_gate (ICGx1_ASAP7_75t_SL, pin GCLK)
   routed: FAIL  macroclock/ild_queue: 24 of 32 clock pins of 16 register files reach port clk through buffers and inverters alone (2 to 2 cells deep); first blocked: u_set_t1_odd.u_macro0/rclk, u_set_t1_odd.u_gate (ICGx1_ASAP7_75t_SL, pin GCLK)
   routed: routed checks: macroclock/ild_queue failed and nothing else, check seen to fail

The SLVT shares and channels of run V6 pass unchanged in the same run.

What was not run
~~~~~~~~~~~~~~~~

- No sign-off mutant draw was run, so the survivor numbers are still run
  V6's.
- No proof at the top for top 27, which needs a patch that mutates
  ``u_bank3`` alone in a form that synthesis takes.
- No proof of queue 1 longer than 600 s in this release. Release 1.1's
  proof did not decide in 1,500 s either.
- The closed-exit case runs at seed 1 only. It was not added to the locked
  bench, so the sign-off's draw cannot see it.

Release 1.3 survivors
---------------------

Release 1.3's full sign-off (run V7) left eight survivors: lane bank 25 and
91, queue 1 and 28, and top 10, 20, 28 and 105. Lane bank 25 is the fault of
release 1.2's bank 23, queue 1 and 28 are unchanged, and top 20 is release
1.2's top 20, so their patches stay. Four patches were added in
``tests/cases/mutants/``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Patch
     - Fault
     - How the patch models it
   * - Lane bank 91 (control)
     - ``bank_91.patch``
     - ``s2_valid || d1_valid`` stuck at 0 in the coarse gate's enable
       (``rtl/ild_lane_bank.sv``, line 696)
     - As drawn. The lane bank is one module, so every bank is mutated.
   * - Top 10
     - ``top_10.patch``
     - Output of bit 16 of ``g_thread[1].u_carry.g_entry[1].bytes``
       inverted (``rtl/ild_carry_decoder.sv``, line 158)
     - The patch gives the carry decoder a ``THREAD`` parameter, which the
       top sets, and mutates entry 1 of thread 1 alone. Every reader of the
       register sees the bit inverted, its own hold path included, so a
       clock edge without a write toggles the stored bit.
   * - Top 28
     - ``top_28.patch``
     - ``u_bank3.skid[260]`` (bit 3 of the skid chunk's epoch) read as 0 in
       the look-ahead match (``rtl/ild_lane_bank.sv``, line 104)
     - Every bank is mutated, as in ``top_27_all_banks.patch``. This is
       release 1.2's top 27 again.
   * - Top 105
     - ``top_105.patch``
     - ``!rst_n`` stuck at 1 in ``stalls_enable`` (``rtl/ild_core_regs.sv``,
       line 105)
     - Both threads' enables are mutated, because the draw names the vector
       and not one bit.

Bank 25 is still caught by the closed-exit case. ``make closed-exit-case``
with ``bank_23.patch`` passed, in 1.4 s:

.. code-block:: text

   shadow: gap12/1              PASS      1      0.7    1062    1196  bank:map_exit
   shadow:     bank shadow ild_closed_exit_tb.dut.u_bank1.u_bank_shadow: port map_exit differs in cycle 63: design f83def7bdef7bdef7bde, release f8000000000000000000
   shadow: bank:map_exit differs and no other port, as it must; check seen to fail, in 1.4 s

Proofs
~~~~~~

All eight were run in one ``make equiv-mutants`` at the levels of the
release 1.2 run, with 4 threads and a budget of 300 s for each proof. The
budget is half that of release 1.2, so that the whole list fitted in the
time available.

.. code-block:: text

   make equiv-mutants MUTANT_THREADS=4 MUTANT_BUDGET_S=300 MUTANTS="bank_91:ild_lane_bank
     top_28:ild_lane_bank queue_28:ild_queue top_20:ild_queue bank_23:ild_lane_bank
     top_105 top_10 queue_1"

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level
     - Netlist against mutated RTL
     - Mutated netlist against the RTL, from reset
     - Time (s)
   * - Lane bank 91
     - lane bank
     - equivalent
     - not equivalent, first at ``wr_data[100]`` in frame 28
     - 85
   * - Top 28
     - lane bank
     - equivalent
     - not equivalent, first at ``stall`` in frame 162
     - 96
   * - Queue 28
     - queue
     - equivalent
     - not equivalent at ``wdata_in[44]`` of the four ``u_macro0``, frame 1
     - 15
   * - Top 20
     - queue
     - equivalent
     - not equivalent at ``u_set_t1_odd.u_macro0.wdata_in[44]``, frame 1
     - 14
   * - Lane bank 25 (``bank_23.patch``)
     - lane bank
     - equivalent
     - not equivalent, first at ``map_exit[0]``
     - 72
   * - Top 105
     - top
     - equivalent
     - undecided at 300 s, 436 registers without a partner
     - 381
   * - Top 10
     - top
     - equivalent
     - undecided at 300 s
     - 397
   * - Queue 1
     - top
     - equivalent
     - undecided at 300 s
     - 393

Every netlist was proved equal to its mutated RTL. The target failed, as it
must while any survivor is not proved, and no survivor was proved
equivalent in this run.

Top 105 was then proved by hand at the level of ``ild_core_regs``, with the
same two proofs as the target makes: the block was synthesized alone with
its mutation, under a clock of 1.111 ns on ``clk`` alone, and ``test_mode``
was held low. Both proofs passed, the second from reset, in 1 s and 3 s. The
block's inputs are free in that proof, so it holds at the top. Top 10 was
proved the same way at the carry decoder (see below). The target cannot run
these levels, because it takes the constraints and the scan ports of a
hardened level.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level
     - Netlist against mutated RTL
     - Mutated netlist against the RTL, from reset
   * - Top 105
     - register block (by hand)
     - equivalent
     - proved equivalent
   * - Top 10
     - carry decoder (by hand)
     - equivalent
     - not equivalent, first at ``done_offset[0]`` in frame 18

Verdicts
~~~~~~~~

- Lane bank 25 is a real difference at the lane bank's ports. The
  closed-exit case catches it, but the sign-off's draw cannot, because the
  case is not part of the locked bench.
- Lane bank 91 closes the coarse gate while only S2 or D1 holds work. The
  gated registers are the write register toward the queue (``wr_seq``,
  ``wr_epoch``, ``wr_data``, ``wr_parity``, ``wr_start`` and ``wr_end``) and
  the tail and rewrite epochs. The epochs load only with S5 valid or with a
  rewrite waiting, and both keep the gate open, so they are unchanged. In
  such a cycle the RTL clears the write register and the mutant keeps the
  last value, which is non-zero only after S5 held a stale chunk.
  ``wr_valid`` and ``wr_rewrite`` are not gated and are low in every cycle
  in which the two differ, and the next open edge loads both alike. The
  queue takes a write only with ``bank_wr_valid`` high (``accept`` in
  ``ild_queue_write``), and with the write enable low the register files
  ignore their address and data pins. The mutant is therefore equal to the
  design at the top's ports, by this reading and not by a proof.
- Top 28 is release 1.2's top 27. The proof's first difference is at
  ``stall`` in frame 162. The checker places it at the look-ahead flag
  (``la_ok``) of the skid and of S0, with the look-ahead epoch 5 and the
  skid's epoch 13, which differ in bit 3 alone. At the top both ``la_epoch`` and
  ``epoch_now`` of a bank carry the thread's epoch, so such a skid chunk is
  stale and is dropped at the next edge, while a live skid chunk can only
  miss a load, which S0 makes up one cycle later. The difference found at
  the lane bank needs the two epoch inputs to differ, which the top never
  does. This is a judgement from the RTL, and no proof at the top was run.
- Queue 28 and top 20 change only bit 44 of the register files' write data,
  which the read side never reads, as in release 1.2.
- Top 105 keeps the clock of the stall counters running in every cycle. The
  counter adds ``stall_event`` and holds in a cycle without it, so only the
  clock power changes. The proof at the register block shows it equivalent.
  The bench cannot catch a mutant that is equal to the design.
- Top 10 inverts bit 0 of byte 2 of the older chunk in thread 1's second
  carry buffer entry. The decoder reads that byte only for an open lane at
  byte 2 or below, through the prefix classes of the run scan. With the cap
  at ``j+14`` the carry can open there only at lane 1 with a 15-byte
  instruction or at lane 2 with 14 or 15 bytes, so byte 2 is a prefix of the
  run. Inverting bit 0 swaps 66h and 67h (operand size against address
  size), and turns 26h, 2Eh, 36h, 3Eh and F0h into bytes that end the run,
  which changes the length. A case needs thread 1's carry to open at lane 1
  or 2 with such a prefix at byte 2 while the chunk sits in entry 1, and the
  draw shows that no run of the bench does this. The proof at the top did
  not decide. A proof by hand at the carry decoder, with its inputs free and
  the thread parameter set to 1, found a difference at ``done_offset[0]``
  (the offset at which the carry closes) in frame 18, and placed it at the
  prefix, 66h and 67h classes of position 2. At the top that offset is the
  successor's entry, so the start and end marks of the next chunk would
  differ at the ports. The mutant is therefore very likely a real difference
  that a case can catch, but no trace from the top's ports was found and no
  case was written.
- Queue 1 stays undecided, as in releases 1.1 and 1.2, and is judged
  equivalent by the reading in section Queue survivor 1.

Not run
~~~~~~~

- No proof used more than 300 s, and no proof of top 10, top 28 or lane bank
  91 was run at the top.
- No case was written for top 10, and the lane bank's draw and the top's draw
  were not run again, so the survivor numbers are run V7's.
- The witnesses of the lane bank differences are marked incomplete by the
  checker and were not replayed in the simulator.
- The proofs of top 105 at the register block and of top 10 at the carry
  decoder were run by hand and are not make targets. The second used a
  scratch copy in which the thread parameter defaults to 1, because the
  decoder alone has no top to set it.

Release 1.4 follow-up
---------------------

This section closes the review findings on release 1.3's survivors. Top 10
now has a case at the top's ports, which runs in CI, and queue 1, top 20 and
top 28 were proved again at the top with a budget of 1,800 s each.

Top survivor 10
~~~~~~~~~~~~~~~

The carry decoder chooses the slot of a new entry by the valid bit of entry
0, so entry 1 is written only while entry 0 still holds an earlier chunk's
entry. Lane 1 of a chunk is never open, because every byte that it reads
past byte 15 lies beyond ``i+14`` and caps the lane. The carry therefore
reads byte 2 only when it opens at lane 2, and the run from byte 2 then
reaches byte 16, so the length is always 15. A swap of 66h and 67h
leaves it at 15. Only 26h, 2Eh, 36h, 3Eh and F0h change it, because with bit
0 inverted each becomes a one-byte opcode (27h, 2Fh, 37h, 3Fh, F1h) that ends
the run at byte 2. The carry then closes at 3 instead of 1.

The case ``tests/cases/carry_entry/ild_carry_entry_tb.sv`` sends five rounds
of three chunks, each chunk in a handshake of its own. The second and third
chunks are handshaken three cycles after their predecessor, the earliest
handshake that leaves the predecessor without look-ahead, and each round
starts 40 cycles after the last, when both entries are free again.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Bytes
     - Outcome
   * - First
     - Fifteen NOPs, 8Bh
     - Open at lane 15. Its entry goes to entry 0 and stays valid until the
       carry decoder closes the carry at 1.
   * - Second
     - C0h, NOP, the prefix under test, eleven 66h, 48h, 8Bh
     - Entered at 1 and open at lane 2. Its entry is pushed at the third
       chunk's dispatch while entry 0 is still valid, so it lands in entry
       1. The carry decoder finds 15 bytes and closes the carry at 1.
   * - Third
     - C0h, fifteen NOPs
     - Entered at 1, exit closed at 0

The rounds take 2Eh, 26h, 36h, 3Eh and F0h in turn as the prefix under test.
The run ``thread1`` sends on thread 1 alone, and the run ``both`` sends the
same stream on both threads, so that thread 0 serves as the control. The
bench checks the data, parity, start and end of every decoded byte against
the instruction boundaries it was built from, checks the handshake spacing,
and requires five carry decodes from entry 1 at lane 2 on each thread it
drives. That count is read from the carry decoder's stage registers, so that
the case fails if a later change of the RTL stops it from reaching the
entry. ``make carry-entry`` runs both tests through the top shadow against
release 1.2, and ``make carry-entry-case`` runs them with ``top_10.patch``
and requires them to fail. Both run in CI after the closed-exit case and
took under a second each.

.. code-block:: text

   shadow: both/1               PASS      0      0.8     334       0  -
   shadow: thread1/1            PASS      0      0.8     334       0  -
   shadow top: PASS, every output of the top equal to release 1.2 in every cycle of 2 runs
   shadow: PASS in 0.9 s

With the patch, each run fails with 15 errors, three bytes at the start of
the third chunk in each of the five rounds, all on thread 1. Thread 0 decodes
every byte as built. The top shadow sees ``dec_start`` and ``dec_end`` differ
in five cycles each:

.. code-block:: text

   ERROR: ... cycle 66: thread 1 byte 32 (chunk 2 byte 0): data c0 parity 0 start 0 end 0, expected c0 start 0 end 1
   ERROR: ... cycle 66: thread 1 byte 33 (chunk 2 byte 1): data 90 parity 0 start 0 end 0, expected 90 start 1 end 1
   ERROR: ... cycle 66: thread 1 byte 34 (chunk 2 byte 2): data 90 parity 0 start 0 end 1, expected 90 start 1 end 1
   thread 1: 15 chunks taken, 240 bytes decoded, 5 carry decodes from entry 1 at lane 2
   BENCH FAIL: 15 errors
   shadow: both/1               FAIL      1      0.7     334      10  top:dec_end,top:dec_start
   shadow: thread1/1            FAIL      1      0.7     334      10  top:dec_end,top:dec_start
   shadow: the broken input fails (both/1, thread1/1), as it must; in 0.8 s

Top 10 is therefore a real difference at the top's ports, and the case
catches it. The case is not part of the locked bench, so the sign-off's draw
will still count it as a survivor.

Proofs at the top
~~~~~~~~~~~~~~~~~

Queue 1, top 20 and top 28 were proved at the top, one after another, with 4
threads and a budget of 1,800 s for each proof, on the RTL of release 1.3:

.. code-block:: text

   make equiv-mutants MUTANT_THREADS=4 MUTANT_BUDGET_S=1800 MUTANTS="top_20 top_28 queue_1"
     MUTANT_SUMMARY=build/equiv_mutant/summary_r14.txt

.. list-table::
   :header-rows: 1

   * - Survivor
     - Netlist against mutated RTL
     - Mutated netlist against the RTL, from reset
     - Second proof (s)
     - Whole mutant (s)
   * - Top 20
     - equivalent, 32 s
     - not equivalent at ``u_queue.u_set_t1_odd.u_macro0.wdata_in[44]``,
       frame 1
     - 383
     - 478
   * - Top 28
     - equivalent, 31 s
     - undecided, the search for a relation between the registers stopped at
       1,566 s of the 1,800 s given
     - 1,566
     - 1,656
   * - Queue 1
     - equivalent, 31 s
     - undecided, the search stopped at 1,612 s of the 1,800 s given
     - 1,612
     - 1,703

The whole time includes the flat synthesis and the two references. Neither
undecided proof was still running at 30 minutes, because the checker ended
each search within its budget, so no proof was given 60 minutes.

- Top 20 differs at the write data of bit 44 of the thread 1 odd set's first
  macro, the pending bit of the status that bank 3 writes. The checker
  compares the register files at their pins, so it stops there. The read side
  (``ild_window_align``) takes bits 0 to 43 of each 46-bit macro word (data,
  parity, start and end marks) and never 44 or 45, so the difference does not
  reach a port, and no case can catch it at the ports. The proof says nothing
  about the ports themselves, so this stays a judgement from the RTL.
- Top 28 stays undecided. The open points are the data inputs of the
  look-ahead flag (``la_ok``, bit 112) of the skid and of S0 in each of the
  four banks. The checker's partial witness holds a skid epoch of 14, the
  case in which the mutant reads bit 3 of a live chunk's epoch as 0 and misses
  its look-ahead load. The top reaches that state after eight redirects of a
  thread, so the registers do differ, and S0 makes up the load one cycle
  later (section Top survivors 27 and 101). The ports are therefore
  unchanged by that reading, no case can catch the mutant there, and a proof
  needs a relation that the checker did not find.
- Queue 1 stays undecided, with the data input of ``pending_q[27]`` of
  thread 0 as the only open point, as in releases 1.1 to 1.3. It is judged
  equivalent by the reading in section Queue survivor 1.

Not run
~~~~~~~

- No proof was given more than 1,800 s, and no proof longer than the
  checker's own search was tried with another budget.
- The draws of the sign-off were not run again, so the survivor numbers are
  still run V7's. Top 10 stays a survivor of the draw, because the case is
  not in the locked bench.
- The case runs at seed 1 only, in the simulator of the shadow targets. It
  was not run in Verilator.
- ``make carry-entry-case`` requires only that the runs fail after a whole
  simulation. The top's shadow accepts a single expected port, and the mutant
  differs at ``dec_start`` and ``dec_end`` together, so any failure of the
  bench or of the shadow would pass it. The log shows the bench's 15 mark
  errors and the two ports.
