Mutant survivors of release 1.5.1
=================================

The full sign-off of the release 1.5.1 layouts (B34, Q35 and T40) passed the
mutant bars at every level and left these survivors: lane bank 25 (all) and
91 (control), queue 1, 21 and 28, and at the top 10, 20 and 28 (all) and 105
and 109 (control). Queue 1 and 28 and top 10, 20, 28 and 105 are those of
release 1.4, and the record Mutant survivors: cases, proofs and what stays
open covers them. This record takes the other four, one at a time. Each was
applied to a scratch copy of the RTL through a patch in
``tests/cases/mutants/`` and never to ``rtl/``.

Lane bank 25 and 91 are not new. They carry the numbers and the faults of
release 1.3's draw (run V7), where the same record lists them, and the lane
bank's draws of releases 1.4 and 1.5 caught 29 and 19, which leaves room for
these two alone. They survived because the lane bank's sign-off ran the
locked bench alone, and the closed-exit case, which sees 25 at the bank's
ports, is not part of it. Queue 21 and top 109 are new. The queue's RTL and
line 330 of the lane bank are unchanged, so both were caught before by the
locked bench's random runs, which release 1.5.1 changed with its six new
encodings in ``tests/cases/x86_lengths.hex``.

Lane bank survivor 25
---------------------

The mutant holds ``pick[0]`` at 1 in the term
``pick[k] && chain_open[upper+k]`` of ``rtl/ild_exit_map.sv`` (line 47), in
one cell only: the last join level (segments of 8), segment 5, ``k`` 0. The cell was found in the draw's
netlist, where its crossing test compares bits 4:3 of lane 5's joined end
position with 1 and its select compares bits 2:0 with 0.
``bank_25.patch`` mutates that cell alone, in every bank. Release 1.2's
``bank_23.patch``, which the earlier records used for this survivor, mutates
every join.

Entry 5's chain is marked open whenever it crosses into the upper half at a
byte other than 8 while the chain from byte 8 is open. The mutated exit
names the last lane of entry 5's own chain as open, the carry decoder
decodes that instruction, and the successor's entry comes out as before. The
bytes and marks at the decode port are therefore unchanged, which is why no
case at the top's ports was found in release 1.2. The chunk is now counted
in OPENS, though, which the interface document (section Registers) defines
as the chunks resolved with an open exit, so a register read shows it.

The test ``open_neighbours`` of the top's own bench sends, on each thread,
chunks entered at 1 to 7 without look-ahead. The entry's chain ends exactly
at byte 15, and the chain from byte 8 (``80 83 C0 01 66 05 90``) reaches byte
15, whose 89h needs its ModRM byte from the next chunk, so that chain is
open. Odd chunks are sent in a pair with their even mate and followed by a
gap of 24 cycles. Even chunks are sent alone in the cycle after a pair whose
odd chunk crosses into them, so that the odd chunk has its look-ahead. After
each chunk, OPENS of the thread must not have risen. With ``bank_25.patch``
the test fails at entry 5 and nowhere else, once for each kind of chunk on
each thread, so in every bank:

.. code-block:: text

   ERROR: 576.000 ns, cycle 518: open_neighbours: thread 0, odd chunk entered at 5: OPENS0 rose by 1 (pslverr 0), expected no rise
   ERROR: 1356.000 ns, cycle 1219: open_neighbours: thread 0, even chunk entered at 5: OPENS0 rose by 1 (pslverr 0), expected no rise
   ERROR: 2056.000 ns, cycle 1849: open_neighbours: thread 1, odd chunk entered at 5: OPENS1 rose by 1 (pslverr 0), expected no rise
   ERROR: 2836.000 ns, cycle 2550: open_neighbours: thread 1, even chunk entered at 5: OPENS1 rose by 1 (pslverr 0), expected no rise
   BENCH FAIL: 4 errors

``bank_23.patch`` fails the same test at every entry, 28 errors. The first
form of the case ended the chain from byte 8 in ``48 B8`` with its immediate
past the chunk. The lanes know that length from the opcode alone, so the
chain was closed, and the patch passed the test. A chain is open only when
an opcode, ModRM or SIB byte lies past the chunk.

Lane bank survivor 91
---------------------

The mutant drops ``s2_valid || d1_valid`` from the enable of the lane
bank's coarse clock gate (``rtl/ild_lane_bank.sv``, line 696), and
``bank_91.patch`` of release 1.3 still applies. The reading of release 1.3
holds for the current RTL. The gate clocks the write register toward the
queue and the tail and rewrite epochs. The epochs load only with S5 valid or
with a rewrite pushed, and both keep the gate open. The write register
loads at every edge after which ``wr_valid`` is high, because S5 or a
waiting rewrite keeps the gate open in the cycle before. The mutant differs only
after a stale chunk in S5: the RTL clears ``wr_seq``, ``wr_epoch``,
``wr_data``, ``wr_parity``, ``wr_start`` and ``wr_end`` while ``wr_valid``
is low, and the mutant keeps them. The queue reads them only through
``accept``, which needs ``bank_wr_valid``, and the register files ignore
their address and data pins while their write enable is low. No sequence at
the top's ports shows the mutant, and no case was written.

The proof at the top was run with 4 threads and 600 s for each step::

   make equiv-mutants MUTANT_THREADS=4 MUTANT_BUDGET_S=600 MUTANTS="bank_91" \
     MUTANT_SUMMARY=build/equiv_mutant/summary_151.txt

The netlist of the mutated top was proved equal to the mutated RTL. The
proof from reset against the unchanged RTL found a difference after 456 s in
all, at a pin of a register file. The differing points are the enables of
the four banks' coarse gates, and 436 registers have no partner:

.. code-block:: text

   Found difference for PO: u_queue.u_set_t1_even.u_macro0.wdata_in[43] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (4): u_bank0.u_clock_gate.u_icg:input, u_bank1.u_clock_gate.u_icg:input, u_bank2.u_clock_gate.u_icg:input, u_bank3.u_clock_gate.u_icg:input
   mutant bank_91 at ild_top: not equivalent, trace in build/equiv_mutant/bank_91/ports.log, 456 s

The checker compares the register files at their pins. In its trace the
reference's ``set_wen`` of every set is low in all 46 frames, and
``wr_valid[2]`` is low from the end of reset on, so the write data differ at
frame 44 while no register file is written. That is the difference the
reading predicts, and it is no proof of equality at the top's ports.

Queue survivor 21
-----------------

The mutant holds ``accept_new[0]`` at 1 in ``hit && accept_new[Bank]``
(``rtl/ild_queue_write.sv``, line 108), in the cell of thread 0's entry 2
(row 1 of bank 0), found in the draw's netlist as above. ``queue_21.patch``
mutates that entry alone. Any write that bank 0 presents for row 1 then sets
the entry's valid bit and clears its pending bit, whether the queue accepts
it or not.

The bank presents a write that the queue does not accept only in the two
cycles after a redirect edge: the write of the old epoch that the queue now
refuses, and then the stale chunk that S5 held, with ``wr_valid`` low. When
the old stream's chunk 2 is in S5 or S4 in the redirect cycle, entry 2 of
the new stream turns ready before its chunk is written. The read side takes
a window as soon as the entry at its pointer is ready, so a new stream that
sends its first pair at once and its second pair later has a window of stale
bytes decoded after its first pair.

The test ``stale_writes`` sweeps the redirect from 0 to 16 cycles after the
second pair of a stream, on each thread. Each new stream sends its first
pair in the cycle after the redirect and its second pair 24 cycles later,
and the decoded bytes must begin the stream at that point and at the next
redirect. The last stream is drained and compared whole, and CHUNKS, BYTES
and REDIRECTS are read at the end. With ``queue_21.patch`` the test fails at
delays 7 and 8 on thread 0 and nowhere else. A monitor in a scratch copy
showed the old chunk 2 in S4 in the redirect cycle at delay 7, written with
``wr_valid`` low two cycles later, and in S5 at delay 8, refused in the next
cycle:

.. code-block:: text

   ERROR: 387.782 ns, cycle 349: stale_writes, delay 7, before the second pair: thread 0 decoded 48 bytes, but only 32 were sent
   ERROR: 396.678 ns, cycle 357: stale_writes, delay 7, at the redirect: thread 0 stream byte 32 (chunk 2 byte 0): data xx start x end x, expected 92 start 1 end 1
   ERROR: 425.590 ns, cycle 383: stale_writes, delay 8, before the second pair: thread 0 decoded 48 bytes, but only 32 were sent
   BENCH FAIL: 10 errors

The patched RTL also trips the queue's ``new_chunk_on_free_entry`` assertion
3 times and the credit bounds of the dispatch and of the top 26 times each.
The draw's netlist holds no assertions, and the bench's own lines above fail
the run without them.

Top survivor 109
----------------

The mutant inverts ``own_stall`` as the condition of the shift of
``address_size`` in ``u_bank2`` (``rtl/ild_lane_bank.sv``, line 330), the
bank of thread 1's even chunks. The 67h flags then stay in place during an
extra prefix pass and shift in a cycle without one. A lane that needs a
second or third pass reads the flags of its first pass again, so a 67h that
it examines first in a later pass is lost, and the offset of ``A0h`` to
``A3h`` is taken as 8 bytes instead of 4. ``top_109.patch`` picks
``u_bank2`` by its instance path in simulation, as ``top_27.patch`` does.

The test ``prefix_passes`` sends, on each thread, ten prefix runs that take
a lane into a second or third pass. In eight of them the 66h, 67h or REX.W
that sets the immediate or offset size is first examined in a later pass,
and two are controls. Each case stands alone in a chunk at a varied lane
offset, and the list is sent twice, the second time one chunk later, so that
each case meets both banks of the thread. With ``top_109.patch`` the test
fails on thread 1 alone, at the end marks of all five moffs cases, 19 bytes
in all:

.. code-block:: text

   ERROR: 240.998 ns, cycle 217: prefix_passes: thread 1 stream byte 10 (chunk 0 byte 10, byte 10 of 66 66 66 66 66 67 A1 78 56 34 12): data 12 start 0 end 0, expected 12 start 0 end 1
   ERROR: 240.998 ns, cycle 217: prefix_passes: thread 1 stream byte 76 (chunk 4 byte 12, byte 10 of F3 66 66 66 66 67 A0 78 56 34 12): data 12 start 0 end 0, expected 12 start 0 end 1
   BENCH FAIL: 11 errors

Own bench and its failing cases
-------------------------------

The three tests are in ``tests/bench/ild_own_tb.sv`` and in its ``+test=all``
run. At commit ``9ce40c9`` ``make own-bench`` passed all 9 runs in the
simulator in 5.6 s, and the ``+test=all`` run took 158,180 core cycles,
3.3 s to 5.0 s in the sign-off's Verilator runs. ``make own-bench-case`` now
also applies ``top_109.patch``, ``bank_25.patch`` and ``queue_21.patch``
and requires each to fail its test with the line of its symptom. It passed
in 6.7 s:

.. code-block:: text

   bench: prefix_passes    FAIL      0      0.5      11
   bench: open_neighbours  FAIL      0      0.5       4
   bench: stale_writes     FAIL      1      0.5      65
   own-bench-case: PASS, each undone repair and each mutant fails its tests

The symptom check was seen to fail once. Given the line of entry 4 in place
of entry 5 for ``bank_25.patch``, the target failed on that line alone:

.. code-block:: text

   own-bench-case: bank_25: the log of open_neighbours lacks 'entered at 4: OPENS0 rose by 1'
   own-bench-case: FAIL

Draws again
-----------

The lane bank's and the queue's configurations now run the top's own bench
as an extra bench, with the rest of the top from the locked bench's list,
because their sign-off otherwise runs the locked bench alone. The design of
each level names its own instance (``dut.u_bank0``, ``dut.u_queue``), and
the mutated module stands for every instance of it in the extra bench too,
so the bench serves there. Each level's draw was run at commit ``9ce40c9``
with ``--only lock,design,bench,coverage,mutants -j 4`` and the default
seed, one level after the other. The draws are the full sign-off's, number
for number and text for text.

.. list-table::
   :header-rows: 1

   * - Level
     - Full sign-off of release 1.5.1
     - With the own bench
     - By the locked bench alone
     - Survivors now
     - Mutant check, whole run
   * - Lane bank
     - 29 and 19
     - 30 and 19
     - 29 and 19
     - 91
     - 208 s, 3 min 29 s
   * - Queue
     - 27 and 20
     - 28 and 20
     - 27 and 20
     - 1, 28
     - 233 s, 3 min 54 s
   * - Top
     - 27 and 18
     - 27 and 19
     - 27 and 18
     - 10, 20, 28, 105
     - 634 s, 10 min 36 s

.. code-block:: text

   ild_lane_bank  PASS  mutants      2 of 2 items passed, 208 s
                    note: survivor 91 (control): rtl/ild_lane_bank.sv:696: 's2_valid || d1_valid' stuck at 0, in the logic of gate_enable
   ild_queue      PASS  mutants      2 of 2 items passed, 233 s
                    note: survivor 1 (all): rtl/ild_queue_write.sv:109: u_write.accept_rewrite[1] stuck at 1 in 'hit && accept_rewrite[Bank]', in the logic of u_write.g_thread[0].write_rewrite
                    note: survivor 28 (all): rtl/ild_queue_write.sv:64: '!bank_wr_rewrite[b]' stuck at 1, in the logic of u_write.g_bank[0].status
   ild_top        PASS  mutants      2 of 2 items passed, 634 s
                    note: survivor 10 (all), survivor 20 (all), survivor 28 (all), survivor 105 (control)

Lane bank 25, queue 21 and top 109 are caught by the run
``ild_own_tb.test=all,seed=1``. Coverage stays at 100% of lines and branches
at every level. A first round of the three draws, with the 15-byte moffs
case that ``prefix_passes`` held before (its mutated length of 19 is capped
to the same 15), gave the same verdicts in 188, 205 and 547 s.

What stays open
---------------

- Lane bank 91 stays a survivor. It is judged equal to the design at the
  top's ports by the reading above, and the proof at the top shows only
  the register files' write data differing while they are not written. The
  sign-off sets such a difference aside only for a macro, and at the lane
  bank's level the write data are ports.
- The sign-off counts an extra bench for coverage and mutants but not at a
  release, so the release bars of each level still see the locked bench
  alone: 29 and 19 in the lane bank, 27 and 20 in the queue, and 27 and 18
  at the top.
- Queue 1 and 28 and top 10, 20, 28 and 105 were not taken up again.
- The new tests run at seed 1 only. The whole sign-off of the lane bank and
  of the queue was not run with the extra bench, only the checks named
  above.
