Mangawhai-ILD specification
===========================

Mangawhai-ILD is the instruction length decoder and predecode queue of a
two-thread x86-64 core. Fetch hands it each thread's byte stream as 16-byte
chunks. A lane bank computes, for every byte of a chunk, the length of an
instruction that would start there, and reduces those lengths to an exit map.
The top chains the exit maps of consecutive chunks into each chunk's entry
offset, the bank turns that offset into start and end marks, and the queue
keeps bytes, byte parity and marks until the decoder takes them as 32-byte
windows. The block is built in ASAP7 for 900 MHz at the slow corner.

What you see at the ports and registers is specified in the interface
document. This document gives the rules that a model or a testbench needs to
predict every output.

Levels and names
----------------

The design has two hardened partitions and a top level. The lane bank is
hardened once and placed four times from one netlist and one pin plan.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells planned
     - Cells synthesized
     - Cells placed and routed
   * - Partition A, lane bank
     - ``ild_lane_bank``
     - ``u_bank0`` to ``u_bank3``
     - 22,000 each, corrected to 28,000, then 23,000
     - 20,140 each
     - 22,899 each
   * - Partition B, queue
     - ``ild_queue``
     - ``u_queue``
     - 20,000 and 16 macros, corrected to 12,500, then 12,600
     - 9,259 and 16 macros
     - 12,530 and 16 macros
   * - Top
     - ``ild_top``
     -
     - 12,000 of its own, corrected to 26,000, then 24,200
     - 17,166 of its own
     - 24,532 of its own

The synthesized and placed counts are those of release 1.5.2 (runs B35, Q35
and T42), without fill, decap and tap cells.

The plan took about 54,000 cells of unique logic and about 120,000 cells over
all instances (four lane banks, the queue and the top). Release 1.2 held
124,598 cells over all instances as synthesized and 149,564 as placed and
routed (run V6), 25% over the plan, with every lever of the area recovery
taken (review rows A1 to A5), and the planned size was corrected by level as
follows.

- Lane bank, 28,000. The tail queue keeps eight entries of 166 bits, because
  no bound below 8 is proved for it, and ``PREFIXES_PER_PASS`` stays at 4 for
  throughput (review rows A3 and R18). Layout added 3,516 cells to the
  synthesized 24,397, most of them setup repair (1,854) and hold buffers
  (956).
- Queue, 12,500. Its logic is less than planned, and layout added its port
  buffers (1,183) and hold buffers at the register files' write pins (1,157),
  whose 50 ps hold time the abstract model gives at every corner.
- Top, 26,000. Its own logic holds the fetch capture, the carry decoders and
  the resolvers (18,010 cells), and layout added 2,808 hold buffers, 2,054 of
  them on the fetch inputs whose hold budget is 0 ps, 2,892 cells of setup
  repair and 1,065 port buffers.

Over all instances that is 150,500 cells. The counts are those of the release
1.2 build (runs B21, Q27 and T27, ``make cell-breakdown``), with fill, decap
and tap cells left out.

Release 1.3 gates the clock of each holding register group and drops the
group's hold multiplexers (section Clock gating). The lane bank falls well
below its corrected size, while the queue (12,583 against 12,500) and the
top's own cells (26,884 against 26,000) stay a little above theirs. Release
1.3 holds 105,900 cells over all instances as synthesized and 136,023 as
placed and routed (run V7, the sign-off's ``synth_cells`` and
``placed_cells`` of runs B24, Q31 and T32). That is 13,541 (9.1%) fewer than
release 1.2 and 16,023 (13%) over the estimate of about 120,000 placed cells,
which is therefore still not met.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed and routed
     - Added by layout
     - Release 1.2, placed and routed
   * - Lane bank (each of four)
     - 19,976
     - 24,139
     - 4,163
     - 27,913
   * - Queue
     - 9,259
     - 12,583
     - 3,324
     - 12,371
   * - Top, own cells
     - 16,737
     - 26,884
     - 10,147
     - 25,541
   * - All instances
     - 105,900
     - 136,023
     - 30,123
     - 149,564

The queue grows by 259 synthesized cells and 212 placed cells. Layout adds
more cells than in release 1.2 at every level, most of them hold buffers.
Each lane bank holds 1,862 hold buffers (956 in release 1.2) and the queue
1,084 (1,157), counted by instance name in the routed layouts. At the top,
``make hold-causes`` traces 5,150 hold buffers, 2,670 of them on the fetch
inputs, against 2,808 and 2,054 in release 1.2.

Release 1.4 keeps the RTL of release 1.3 and takes most of the hold buffers
out of the layout: the chains are stitched again by clock leaf after the
tree, and hold repair may use the kit's delay cells (section Clocks, resets and modes, and the
budget document). Each lane bank holds 742 hold buffers, the queue 943 and
the top 2,609, 1,973 of them on the fetch inputs, and the design holds
128,056 placed cells (runs B33, Q35 and T39). That is 7,967 fewer than
release 1.3 and 8,056 (7%) over the estimate of about 120,000. The planned
size by level is brought to these layouts: lane bank 23,000, queue 12,600 and
top 24,200, 128,800 over all instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed and routed
     - Hold buffers
     - Release 1.3, placed and routed
     - Release 1.3, hold buffers
   * - Lane bank (each of four)
     - 22,849
     - 742
     - 24,139
     - 1,862
   * - Queue
     - 12,530
     - 943
     - 12,583
     - 1,084
   * - Top, own cells
     - 24,130
     - 2,609
     - 26,884
     - 5,150
   * - All instances
     - 128,056
     - 6,520
     - 136,023
     - 13,682

Release 1.5 added the parity error counters to the top (section Parity error
counters) and left the partitions as they were. Its top held 24,545 placed
cells and the design 128,471 (run X9).

Release 1.5.1 brings the counters into the RTL, repairs the z immediate in
every lane and carry decoder and two defects of the register block, and lays
out all three levels again from the RTL. The z immediate repair adds 164
cells to the lane bank as synthesized (20,140), and the top synthesized to
17,142 cells of its own, 405 more than in release 1.4. The queue's RTL is
unchanged, and its layout is that of release 1.4 byte for byte.

Release 1.5.2 changes the APB register block and lays out the lane bank and
the top again. The top synthesizes to 17,166 cells of its own, 24 more than
in release 1.5.1, and the lane bank and the queue are synthesized as before.
Placed and routed, the top holds 24,532 cells, 332 over its planned 24,200,
and the design 128,658 (runs B35, Q35 and T42), with 106,985 as synthesized.
That is 8,658 (7%) over the estimate of about 120,000 and within the planned
128,800 over all instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Release 1.5.2, placed and routed
     - Release 1.5.2, hold buffers
     - Release 1.5.1, placed and routed
     - Release 1.4, placed and routed
   * - Lane bank (each of four)
     - 23,000
     - 22,899
     - 716
     - 22,888
     - 22,849
   * - Queue
     - 12,600
     - 12,530
     - 943
     - 12,530
     - 12,530
   * - Top, own cells
     - 24,200
     - 24,532
     - 2,553
     - 24,399
     - 24,130
   * - All instances
     - 128,800
     - 128,658
     - 6,360
     - 128,481
     - 128,056

The parameters are held in the package ``ild_pkg``, and no module is
instantiated with a parameter override.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``PREFIXES_PER_PASS``
     - 4 (legal 2 to 4)
     - Prefix bytes a lane resolves in one pass
   * - ``BANK_SCAN_CHAINS``
     - 20
     - Scan chains in each lane bank
   * - ``QUEUE_SCAN_CHAINS``
     - 8
     - Scan chains in the queue
   * - ``TOP_SCAN_CHAINS``
     - 12
     - Scan chains in the top's own logic
   * - ``SCAN_CHAINS``
     - 100
     - Four banks, queue and top

``PREFIXES_PER_PASS`` is fixed after the first synthesis at the value whose
total comes nearest 120,000 placed cells. The size report gives the totals at
2, 3 and 4.

SRAMs, clock gates and synchronizers are used only through wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``ild_sync``
     - Two-flop synchronizer for one bit, with an optional synchronous reset
   * - ``ild_reset_sync``
     - Reset synchronizer, asynchronous assertion and release after two
       flops (output ``rst_out_n``)
   * - ``ild_clock_gate``
     - One ``ICGx1_ASAP7_75t_SL`` cell (``SE`` driven by ``test_mode``), of the clock tree's threshold voltage, which the layout may size up
   * - ``ild_regfile_set``
     - One 184-bit by 32-row macro set, built from four
       ``fakeregfile_32x46`` macros

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both. Setup is closed at SS (0.63 V, 100 C), hold at SS
and FF, and power is read at TT.

Every partition and the top keep SLVT cells to at most 25% of their cells.
LVT cells are unrestricted.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously at its pin and released through an
``ild_reset_sync`` in its own domain two edges later. Apart from the reset
synchronizers, every register that resets does so synchronously from its
domain's synchronizer output, because the ASAP7 scan flops have no
asynchronous reset. ``fetch_ready``, ``dec_valid`` and ``apb_pready`` are
ANDed at the port with the asynchronously asserted output of their domain's
synchronizer, so they fall in the same cycle as the reset pin. The enable of every clock gate whose registers reset includes its
domain's reset, so gated registers still see the synchronous reset.

In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` drives the ``SE`` pin of every clock gate.
Chains hold at most 400 flops, stay within one level and one clock domain,
and are balanced. The scan ports exist in the RTL of every level with
``scan_out`` tied to 0. The chains are stitched by location after placement,
and again after the clock tree, so that the flops of one clock leaf (a gate
copy or a leaf buffer) stand in one run and a shift path crosses between
branches only where a run ends. The chain order of the hand-off is that of
the second stitch.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Flop capacity at 400 per chain
   * - Bank ``b``
     - 20
     - ``[20b+19:20b]``
     - 8,000
   * - Queue
     - 8
     - ``[87:80]``
     - 3,200
   * - Top
     - 12
     - ``[99:88]``
     - 4,800

Chain 99 holds the top's APB-domain flops and shifts on ``pclk``. Every other
chain is in the core domain and shifts on ``clk``.

Conventions
-----------

Byte ``k`` of a 128-bit chunk is bits ``[8k+7:8k]``, and bit ``k`` of a
per-byte vector belongs to byte ``k``. The parity bit of a byte is the XOR of
its eight bits, so data and parity together hold an even number of ones.

Every chunk carries a 6-bit sequence number ``seq`` counted per thread. The
chunk's parity (bit 4 of its address) equals ``seq[0]``. Its queue entry is
in the thread's even macro set when ``seq[0]`` is 0 and in the odd set when
it is 1, at row ``seq[5:1]``.

Every thread has a 4-bit epoch that is 0 after reset and advances by one
(modulo 16) at each redirect of the thread. Each chunk carries the epoch it
was captured in, and every stage drops work whose epoch is not the thread's
current one.

Pipeline and latency
--------------------

Cycle ``k`` runs from clock edge ``k`` to edge ``k+1``. A chunk handshaken at
the fetch port in cycle 0 passes these registers when the other thread is
idle, ``dec_ready`` is high, no lane needs an extra prefix pass and the
chunk's entry offset is known in time.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register loaded
     - Level
   * - 1
     - Capture
     - Capture FIFO: bytes, byte parity, sequence number, epoch
     - Top, north strip
   * - 2
     - S0
     - Bank input at dispatch, with look-ahead if the successor is in the
       same group
     - Lane bank
   * - 3
     - S1
     - Chunk held, look-ahead may still load
     - Lane bank
   * - 4
     - S2
     - Prefix pass buffer, last look-ahead load
     - Lane bank
   * - 5
     - D1
     - Lane window at the opcode position
     - Lane bank
   * - 6
     - D2
     - Lane length
     - Lane bank
   * - 7
     - S4
     - Exit map and mark table
     - Lane bank
   * - 8
     - S5
     - Entry register (loaded by the resolver), thread carry
     - Lane bank, top center
   * - 9
     - S6
     - Write register with the selected marks
     - Lane bank
   * - 10
     - Write
     - Macro entry
     - Queue
   * - 11
     - Read
     - Macro read of the entry chosen in cycle 10
     - Queue
   * - 12
     - W
     - Aligned window, parity checked
     - Queue
   * - 13
     - OR
     - Decode output register, ``dec_valid`` high in cycle 13
     - Queue

The decoder takes the chunk's first byte in cycle 13, at edge 14. Counting
both the fetch cycle and the decode cycle, the latency is 14 cycles, which is
exactly the bound of the requirements (section Fixed latencies). Every
partition boundary is crossed between a register in one level and a register
in the other. The resolver is the one path that crosses the strip twice in
a cycle: it reads the exit-map registers in the banks and loads the entry
registers inside them at the same edge, without an unregistered partition
port in between.

Each extra prefix pass adds one cycle. Contention for the read side, decode
back-pressure and a late entry offset (a tail chunk, see Tails and rewrites)
add their own delay.

Throughput
~~~~~~~~~~

The four banks length-decode 64 bytes a cycle when both threads send a pair
of chunks every cycle. The queue hands 32 bytes a cycle to decode when both
threads stream and ``dec_ready`` is high. A thread can send chunks on
back-to-back cycles, including after fetch bubbles and open chunks.

Threads, banks and dispatch
---------------------------

Thread ``t`` owns bank ``2t`` for its even chunks and bank ``2t+1`` for its
odd chunks, and the queue's even and odd macro sets of thread ``t`` sit under
those banks. Every chunk moves from its fetch slot through one bank into one
macro column, so the arbiter's grants are fixed and a thread keeps its banks
through every chain in flight and every stall.

Capture
~~~~~~~

Fetch slot ``2t+p`` carries thread ``t``'s chunk of parity ``p``. A
handshake of thread ``t`` happens in a cycle in which ``fetch_ready[t]`` is
high and at least one of its two slots is valid. With ``e`` the expected
parity (bit 0 of the thread's next sequence number), the chunks are taken as
follows.

.. list-table::
   :header-rows: 1

   * - Even slot
     - Odd slot
     - Expected parity
     - Taken
   * - valid
     - any
     - even
     - even, and odd if valid
   * - invalid
     - valid
     - even
     - none
   * - any
     - valid
     - odd
     - odd
   * - valid
     - invalid
     - odd
     - none

A valid chunk that is not taken is discarded, and the handshake completes
all the same. Taken chunks get consecutive sequence numbers, and the next
sequence number advances by the number taken. Byte parity is computed at
capture. A handshake that takes at least one chunk pushes a group into the
thread's capture FIFO at the next edge. A group holds the even and the odd
chunk (valid bit, data, parity, sequence number) and the epoch. The FIFO
holds two groups.

``fetch_ready[t]`` is a register loaded at every edge with the thread's
synchronized enable, AND the FIFO count after that edge is below 2, AND the
credit after that edge is at least 2. Credit starts at 64 after reset or a
redirect, drops by the chunks taken and rises by the chunks the queue frees.
Chunks freed by a selection in cycle ``k`` are added to the credit at edge
``k+2``, and ``fetch_ready`` loaded at that edge already counts them.

Redirect
~~~~~~~~

When ``redirect_valid[t]`` is high in cycle ``n``, the group handshaken by
thread ``t`` in cycle ``n`` is discarded and its chunks are not counted in
CHUNKS. At edge ``n+1`` the thread's capture FIFO and carry buffers are
flushed, its epoch advances, its next sequence number becomes
``{5'd0, offset[4]}``, its credit returns to 64 and its carry becomes closed
with entry offset ``offset[3:0]``, where ``offset`` is
``redirect_offset[5t+4:5t]``. The new stream starts at byte ``offset[3:0]``
of its first chunk, whose parity is ``offset[4]``. The other thread is never
touched.

Dispatch
~~~~~~~~

The FIFO head group of thread ``t`` is dispatched at edge ``n+1`` when, in
cycle ``n``, the head is valid, the ``stop`` output of neither of the
thread's banks is high, the thread's skip counter is 0 and, when the head
needs a carry buffer entry, a buffer slot is free. The decision uses
registers only. A head dispatched in its thread's redirect cycle carries the
old epoch, and the bank drops it. In a cycle in which the skip counter is
above 0, the thread does not dispatch. The counter's next value is its value
minus one when it is above 0, plus the cycle's ``rw_req`` pulses of both
banks of the thread, saturated at 3. The skipped dispatch gives a rewrite
its queue write slot.

The bank input port of bank ``2t+p`` is driven from the FIFO head registers.
``in_valid`` is high when the head is dispatched and its chunk ``p`` is
valid. The look-ahead fields carry the first 14 bytes of the head's other
chunk whenever the head is valid and that chunk is valid, whether or not the
head is dispatched. ``epoch_now`` is the thread's epoch register, and
``mate_stall`` is the ``stall`` output of the other bank of the thread.

Lane bank
---------

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded at
     - Holds
   * - Skid
     - Dispatch while S0 cannot take the chunk
     - Chunk and look-ahead fields
   * - S0
     - ``b`` (dispatch)
     - Chunk data, parity, sequence number, epoch, look-ahead status and bytes
   * - S1
     - ``b+1``
     - The same
   * - S2
     - ``b+2``
     - 30-byte buffer (chunk bytes 0 to 15, look-ahead bytes 16 to 29),
       look-ahead status, per-byte class flags, per-lane pass state
   * - D1
     - ``b+3``, later after extra passes
     - Per lane: 6-byte window at the opcode position, byte availability,
       66h, 67h and REX.W flags, opcode offset, capped, open
   * - D2
     - ``b+4``
     - Per lane: end position (1 to 30) and open
   * - S4
     - ``b+5``
     - Exit map (80 bits), lane codes (80 bits), data, parity, sequence
       number, epoch
   * - S5
     - ``b+6``
     - S4 contents and the entry register
   * - S6
     - ``b+7``
     - Write register to the queue, written into the macro at ``b+8``

D1 to S6 never stall. Any chunk in any stage, tail slots included, whose
epoch differs from ``epoch_now`` is dropped at the next edge, with no write,
no tail and no map.

Look-ahead
~~~~~~~~~~

A chunk needs the first 14 bytes of its successor so that every lane can
reach 15 bytes. The skid, S0 and S1 each load the look-ahead port when their
chunk has none yet and the port's sequence number is the chunk's plus one
with the same epoch. They load even while the bank is frozen, and the
sequence-number match keeps a frozen chunk from taking a later chunk's
bytes. At the edge a chunk moves into S2 it takes its look-ahead from its
stage, or from the port under the same match.

A chunk that enters S2 without look-ahead is an open chunk. A successor in
the same group or captured no later than the edge after its predecessor's
dispatch arrives in time, so a thread that streams without gaps has no open
chunks.

Freeze, stall and stop
~~~~~~~~~~~~~~~~~~~~~~

A bank freezes while a lane of S2 needs another pass after the current one
(``own_stall``, combinational) or while its mate reports a stall.
``stall`` is the registered ``own_stall``, so the mate freezes one cycle
later. S2 leaves at an edge when it is valid and neither ``own_stall`` nor
``mate_stall`` is high. While ``own_stall`` is high the pass still advances,
even when ``mate_stall`` is high too. A chunk of a redirected stream that is
still in its passes in S2 raises ``own_stall`` in the cycle before it is
dropped, so its bank freezes in that cycle, ``stall`` is high in the next,
the mate freezes then, and STALLS counts that cycle.

S1 moves into S2 when S2 is empty or leaving, S0 into S1 when S1 is empty or
moving, and the skid into S0 when S0 is empty or moving. A dispatched chunk
goes to S0 when S0 is empty or moving and the skid is empty, and to the skid
otherwise. ``stop`` is the registered state of the skid after each edge, and
the top never dispatches to a bank whose ``stop`` is high, so the skid cannot
overflow.

Prefix passes
~~~~~~~~~~~~~

With ``P`` equal to ``PREFIXES_PER_PASS``, a prefix byte is a legacy prefix
(26h, 2Eh, 36h, 3Eh, 64h, 65h, 66h, 67h, F0h, F2h, F3h) or a REX byte
(40h to 4Fh). Buffer position ``q`` is available when ``q <= 15``, or when
the chunk has its look-ahead and ``q <= 29``.

Lane ``i`` starts at base position ``i``. In each pass it examines the
``P+1`` positions from its base in order and stops at the first position
``q`` for which one of these holds:

#. ``q > i+14``: the run reaches 15 bytes, and the lane is done and capped
   (length 15).
#. ``q`` is not available: the lane is done and open.
#. The byte at ``q`` is not a prefix: the lane is done with its opcode at
   ``q`` (opcode offset ``n = q - i``). REX.W is set when ``q > i`` and the
   byte at ``q-1`` is a REX byte with bit 3 set.

When none of the ``P+1`` positions stops the lane, its base advances by
``P`` and it needs another pass. The flags for 66h and 67h collect every
such byte that the lane examined. The bank stalls one cycle for every extra
pass of its slowest lane, counting all 16 lanes, whether their results are
used or not.

Length rules
------------

Every lane, and the carry decoder, applies these rules for 64-bit mode at the
opcode position ``o = i+n``. They follow the opcode maps of the Intel 64 and
IA-32 Architectures Software Developer's Manual, Volume 2, Appendix A, with
fixed lengths for opcodes that are undefined in 64-bit mode.

The bytes read to find the length are the opcode bytes of the form below,
then the ModRM byte when the opcode has one, then the SIB byte when present.
They are taken in that order, and the first read byte that lies beyond
``i+14`` or is not available decides: beyond ``i+14`` the length is 15
(capped), not available the lane is open, and a byte that is both is taken
as beyond ``i+14``. A later read byte is not looked
at, even when the form alone already shows that it lies beyond ``i+14``
(for example ``C4`` at byte 15 of an open chunk after twelve prefixes is
open, because byte 16 comes first). When every read byte is available and
within ``i+14``, the length is ``n`` plus the opcode bytes, ModRM, SIB,
displacement and immediate, and a total above 15 is cut to 15.

.. list-table:: Opcode forms
   :header-rows: 1

   * - Bytes at ``o``
     - Opcode bytes
     - Map
   * - C5h
     - 3 (C5h, P1, opcode)
     - VEX ``0F``
   * - C4h
     - 4 (C4h, P1, P2, opcode)
     - VEX map from ``P1[4:0]``: 1 is ``0F``, 2 is ``0F 38``, 3 is
       ``0F 3A``, any other value is an undefined VEX map
   * - 0Fh 38h
     - 3
     - ``0F 38``
   * - 0Fh 3Ah
     - 3
     - ``0F 3A``
   * - 0Fh, other
     - 2
     - ``0F``
   * - Any other byte
     - 1
     - One-byte map

A SIB byte is present when ModRM ``mod`` (bits 7:6) is not 3 and ``rm``
(bits 2:0) is 4.

.. list-table:: Displacement
   :header-rows: 1

   * - ``mod``
     - Displacement bytes
   * - 0
     - 4 when ``rm`` is 5, or when a SIB is present and its base (bits 2:0)
       is 5, else 0
   * - 1
     - 1
   * - 2
     - 4
   * - 3
     - 0

The operand-size immediate ``z`` is 2 bytes when the run holds a 66h prefix
and REX.W is clear, and 4 bytes otherwise, because REX.W = 1 overrides 66h
(Volume 2, section 2.2.1.2). REX.W counts only as section Prefix passes
defines it, from a REX byte that is last before the opcode. The flags 66h,
67h and REX.W come from the prefix run and change only the sizes named in
these tables. VEX forms ignore them.

.. list-table:: One-byte map
   :header-rows: 1

   * - Opcodes
     - ModRM
     - Immediate
   * - 00-03 08-0B 10-13 18-1B 20-23 28-2B 30-33 38-3B 63 84-8F D0-D3
       D8-DF FE FF
     - yes
     - none
   * - 04 0C 14 1C 24 2C 34 3C 6A 70-7F A8 B0-B7 CD E0-E7 EB
     - no
     - 1
   * - 05 0D 15 1D 25 2D 35 3D 68 A9
     - no
     - ``z``
   * - E8 E9
     - no
     - 4
   * - 6B 80 83 C0 C1 C6
     - yes
     - 1
   * - 69 81 C7
     - yes
     - ``z``
   * - F6
     - yes
     - 1 when ModRM ``reg`` is 0 or 1, else none
   * - F7
     - yes
     - ``z`` when ModRM ``reg`` is 0 or 1, else none
   * - A0-A3
     - no
     - 4 with 67h, else 8
   * - B8-BF
     - no
     - 8 with REX.W, else ``z``
   * - C2 CA
     - no
     - 2
   * - C8
     - no
     - 3
   * - 50-5F 6C-6F 90-99 9B-9F A4-A7 AA-AF C3 C9 CB CC CF D7 EC-EF F1 F4 F5
       F8-FD
     - no
     - none
   * - Undefined in 64-bit mode: 06 07 0E 16 17 1E 1F 27 2F 37 3F 60 61 62
       82 9A CE D4 D5 D6 EA
     - no
     - none

Prefix bytes never reach this table, because they belong to the run. The
table covers every other one-byte opcode except 0Fh, C4h and C5h, which
select the other forms.

.. list-table:: Map 0F (second byte)
   :header-rows: 1

   * - Opcodes
     - ModRM
     - Immediate
   * - 05 06 07 08 09 0B 30-35 37 77 A0 A1 A2 A8 A9 AA C8-CF
     - no
     - none
   * - 80-8F
     - no
     - 4
   * - 70-73 A4 AC BA C2 C4 C5 C6
     - yes
     - 1
   * - Undefined: 04 0A 0C 0E 0F 24-27 36 39 3B-3F 7A 7B A6 A7
     - no
     - none
   * - All others
     - yes
     - none

.. list-table:: Three-byte and VEX maps
   :header-rows: 1

   * - Map
     - ModRM
     - Immediate
   * - ``0F 38``
     - yes
     - none
   * - ``0F 3A``
     - yes
     - 1
   * - VEX ``0F``
     - yes, except opcode 77h
     - 1 for 70-73 C2 C4 C5 C6, else none
   * - VEX ``0F 38``
     - yes
     - none
   * - VEX ``0F 3A``
     - yes
     - 1
   * - Undefined VEX map
     - no (the four bytes C4h, P1, P2, opcode only)
     - none

Exit map and mark table
-----------------------

From D2, lane ``i`` has its end position ``e_i = i + length_i`` or is open.
Its successor is lane ``e_i`` when ``e_i <= 15``. The chain of entry ``E``
starts at lane ``E`` and follows successors while the end lies inside the
chunk and the lane is not open. The last lane ``s`` of the chain gives the
entry's exit.

.. list-table::
   :header-rows: 1

   * - Terminal lane
     - Exit (5 bits)
     - Meaning
   * - Open
     - ``{1, s[3:0]}``
     - The chain ends in an open instruction that starts at lane ``s``
   * - Closed
     - ``{0, e_s - 16}`` (0 to 14)
     - Entry offset of the next chunk

``map_exit[5E+4:5E]`` holds the exit of entry ``E``. Row ``E`` of the mark
table has a start bit for every lane on the chain, and ``end15`` set when the
exit is closed with value 0. For entry ``E`` the chunk is written with
``start`` equal to row ``E``'s start bits, ``end[k] = start[k+1]`` for
``k < 15``, and ``end[15]`` equal to the row's ``end15``. Because a lane
never reaches beyond byte 29, an exit can be open only in an open chunk.

The bank does not store the mark table. It keeps a 5-bit code for every lane,
which is ``e_i`` for a closed lane and 0 for an open one, and forms the row of
one entry from the 80 code bits in the cycle in which the row is needed.

Resolver, carry and carry decoder
---------------------------------

Resolver
~~~~~~~~

Each thread has a next sequence number to resolve (0 after reset,
``{5'd0, offset[4]}`` after a redirect) and a carry that is closed with an
entry offset, open with a lane, or waiting. In each cycle the resolver looks
for the map of that chunk on the ``map_*`` outputs of bank ``2t+seq[0]``,
matched by sequence number and epoch. With the carry closed at entry ``E``,
it resolves the chunk with entry ``E`` through the bank's ``ent_*`` inputs.
When the exit is closed the carry takes its value, and the successor in the
other bank is resolved in the same cycle by the same rule, so a thread
resolves up to two chunks a cycle. When an exit is open the carry becomes
open at that lane and resolution of the thread waits for the carry decoder.
The bank takes the entry at the edge: it becomes S5's entry when it matches
the chunk moving from S4 to S5, or resolves the oldest tail when it matches
that tail.

Carry decoder
~~~~~~~~~~~~~

The carry decoder of each thread sits beside its fetch capture. It keeps a
two-entry buffer, each entry kept for a chunk ``s`` and holding 30 bytes
(chunk ``s`` bytes 0 to 15 and chunk ``s+1`` bytes 0 to 13) with run data
per position. The need for an entry is decided at capture. The group whose
first taken chunk is ``s+1`` needs one when it was captured two or more
edges after chunk ``s`` was dispatched, that is, when the capture FIFO was
empty in its handshake cycle and no dispatch happened at the edge that
starts that cycle. That is the only case in which ``s`` can be open. The
entry is pushed as the group is dispatched, unless ``s`` has resolved with a
closed exit by the dispatch edge. Its run data (the opcode position after
the prefix run from every byte, and the run's 66h, 67h and REX.W flags) is
computed over the next two cycles. An entry is popped at the edge
at which ``s`` resolves with a closed exit. When ``s`` resolves open, the
entry is popped at the edge at which the carry decoder closes that carry,
because the decoder reads it in between.

When the carry opens at lane ``j`` of chunk ``s``, the decoder uses the entry
of chunk ``s``:

#. In the first cycle it skips the prefix run from ``j``, of any length up
   to the cap, using the run data precomputed while the bytes waited, and
   selects the opcode position, the 66h, 67h and REX.W flags and the 6-byte
   window.
#. In the second cycle it applies the length rules with the cap at
   ``j+14``. All 30 bytes are available.

The end ``x = j + length`` (16 to 30) closes the carry at ``x-16`` two
cycles after it opened, or two cycles after the entry arrives when it
arrives later. Every chunk resolved with an open exit counts as an open
chunk.

Spacing after an open chunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An open chunk's successor was captured at least two edges after the open
chunk's dispatch, so it is dispatched at least three edges after it,
whatever delayed the dispatch (a fetch bubble, a stall or a rewrite skip).
When neither chunk needs an extra prefix pass, it reaches S5 at least three
edges after the open chunk, by which time the carry decoder has closed the
carry. Extra passes of the open chunk hold it in S2 while its successor goes
on in the other bank, which freezes one cycle later. The successor can then
reach S4 only one edge after the open chunk and wait two cycles for the
carry, and it leaves S5 as a tail chunk or is resolved while it sits in S5.
No fetch-side hold is needed. A late entry only makes the successor a tail
or a rewrite, with the stop and skip cycles of section Tails and rewrites.

Tails and rewrites
------------------

A chunk that moves from S5 to S6 without its entry is a tail chunk. It is
written to the queue with its bytes and parity, no marks and the pending
status. Tails arise behind a bank stall, where the mate's chunks and the
stalled chain go on while the stall is passed on, and after a late entry
offset.

The bank's ``map_*`` outputs show its oldest unresolved chunk: the oldest
unresolved tail, else S5 when it holds a chunk without entry, else S4. An
entry is taken only for the chunk shown. A tail that is still unresolved
when it reaches S6 keeps its sequence number, exit map and lane codes in the
tail queue. A chunk resolved while it sits in S5 is written as a tail too,
but it needs no map, because its marks are formed from its lane codes at
once. Every resolved tail's marks go into the rewrite queue, and ``rw_req``
pulses once for each. A rewrite is sent on ``wr_*`` with ``wr_rewrite`` high
in any cycle in which S6 has no new chunk.

A tail resolves at the edge at which the resolver loads its entry. For a tail
that resolves at edge ``r``, the bank selects the marks in cycle ``r``, puts
the rewrite into the rewrite queue at edge ``r+1`` and raises ``rw_req`` for
cycle ``r+1`` alone. The rewrite can be sent from cycle ``r+1`` on. A pulse in
cycle ``k`` raises the thread's skip counter at edge ``k+1``, so the thread
does not dispatch at edge ``k+2``. When both banks pulse in cycle ``k``, the
dispatches at edges ``k+2`` and ``k+3`` are skipped.

The resolver handles at most two chunks a cycle. Once it falls a cycle behind
while chunks arrive every cycle, it stays behind until a bubble. So the bank
raises ``stop`` while any tail or rewrite is outstanding, the thread's
dispatch pauses, and the resolver catches up.

A late chunk is one that leaves S5 without its entry or is resolved while it
sits in S5. Until its rewrite is sent it is held as a tail, as the resolved
chunk awaiting its marks, or as a rewrite, so the outstanding count (tails,
resolved chunk and rewrites) never exceeds the late chunks counted from the
last cycle in which the bank had nothing outstanding. The stores are bounded
as follows.

#. Let the first late chunk leave S5 at edge ``e``. The bank counts it as
   outstanding in cycle ``e-1``, so ``stop`` is high in cycle ``e``, and no
   chunk of the thread is dispatched at edge ``e+1`` or later until the count
   is back at 0.
#. At edge ``e`` the bank holds at most seven chunks in the skid and S0 to
   S5. The skid is loaded or kept only in a cycle in which S0 cannot move,
   which needs S2 held, so D1 is empty after that edge whenever the skid is
   full.
#. At most eight chunks are therefore late before the count returns to 0,
   and the outstanding count is at most 8.
#. The rewrite queue holds at most 7. The youngest late chunk resolves in S5
   at the earliest, in cycle ``a+1`` where ``a`` is its cycle in S4, so its
   rewrite enters the queue at edge ``a+3`` at the earliest. No chunk follows
   it into S5, so a rewrite is sent in cycle ``a+2``.
#. The tail queue holds at most 8, from the outstanding count alone.

Both outstanding bounds are reached. An open chunk that needs two extra passes
reaches S4 one cycle ahead of its successor in the other bank. The carry
decoder closes the carry three cycles after the open chunk resolves, so the
successor resolves two cycles after its S4 cycle, and every chunk that streams
behind it in pairs stays two cycles late, because each bank shows one map a
cycle. The successor and the seven chunks behind it all leave S5 late, and the
count reaches 8 (one tail, the resolved chunk and six rewrites). With one
extra pass the chunks are one cycle late, every one resolves in S5, and the
rewrite queue reaches 7. A bank that raised ``stop`` one cycle later would
take a ninth late chunk. ``make tail-bound`` runs these cases. The most
tails it and ``make tail-occupancy`` see at once is 3, in random runs with
long prefix runs in both banks of a thread, and no bound below 8 is proven
for the tail queue. The tail queue is therefore eight entries deep and the
rewrite queue seven, and an assertion in the bank checks each bound and the
outstanding count of 8 at every edge.
``tail_count`` gives the outstanding tails and rewrites, saturated at 3. The
top's skip counter also creates a write slot for each rewrite.

Redirect over a tail
~~~~~~~~~~~~~~~~~~~~

A redirect of the thread in cycle ``n`` acts on its tails and rewrites as
follows.

- A tail that has not resolved by edge ``n`` is dropped without a request,
  also when its entry is loaded at the redirect edge ``n+1``.
- A tail that resolved at edge ``n`` still raises ``rw_req`` in cycle
  ``n+1``. The pulse counts in REWRITES and in the skip counter, but the
  rewrite itself is dropped and never sent.
- Every rewrite still in the rewrite queue at edge ``n+1`` is dropped. From
  cycle ``n+2`` on, ``stop`` no longer counts the old stream's tails and
  rewrites.
- The skip counter is 0 after edge ``n+1``, whatever it held and whatever
  pulses came in cycle ``n``.

The old stream can therefore hold up the new one only through the pulses of
cycle ``n+1``. When the new stream's first chunk is handshaken in cycle
``n+1``, with the other thread idle, ``dec_ready`` high and no extra prefix
pass, it is dispatched at edge ``n+3+q`` and reaches decode after ``14+q``
cycles. Here ``q`` (0 to 2) is the number of the thread's banks in which a
tail resolved at edge ``n``.

Queue
-----

Organisation
~~~~~~~~~~~~

Each thread has 64 entries, 32 even entries in one macro set and 32 odd
entries in another. A set is an ``ild_regfile_set`` named
``u_set_t<t>_<even|odd>`` that contains four ``fakeregfile_32x46`` macros,
``u_macro0`` to ``u_macro3``. Macro ``m`` holds bytes ``4m`` to ``4m+3`` of
the chunk.

.. list-table:: Macro word
   :header-rows: 1

   * - Bits
     - Contents
   * - ``[31:0]``
     - Data, byte ``4m+k`` at ``[8k+7:8k]``
   * - ``[35:32]``
     - Parity of the four bytes
   * - ``[39:36]``
     - Start marks
   * - ``[43:40]``
     - End marks
   * - ``[45:44]``
     - Bits ``2m+1`` and ``2m`` of the status byte

The status byte is ``{3'b000, epoch[3:0], pending}``, which gives an entry
184 bits. The read side never reads it, because the epoch and the pending
state of an entry are kept in registers beside the macros (see Write side).
The copy stays in the macros' spare bits, because those pins must be driven
in any case, no cell drives them alone, and tying them low upset the queue's
routing at the macros' pin edges (review row R21). Bank ``b`` writes the set of thread ``b>>1`` with parity ``b&1``,
one write a cycle.

Write side
~~~~~~~~~~

A write is taken only when its epoch equals the queue's epoch of the thread,
which advances at each redirect in step with the top.

.. list-table::
   :header-rows: 1

   * - Write
     - Macro bits written
     - Entry state after the write
   * - New chunk
     - All, with the parity of byte ``inj_byte`` inverted when injection is
       enabled for the thread
     - Valid, pending as sent
   * - Rewrite
     - Marks and status only (masked)
     - Valid, not pending

Read side
~~~~~~~~~

Each thread has a 10-bit byte pointer ``p`` (chunk sequence number and byte),
and ``r`` is the chunk that contains ``p``. An entry is ready when it is valid
and not pending. The bytes available to a thread are those from ``p`` on that
are ready and contiguous within ``r`` and ``r+1``. A thread is full when 32 or
more bytes are available.

In each cycle the read side selects at most one thread, and only while the
window credit allows.

#. A thread whose age is 4 or more goes first, and when both are, the
   round-robin order decides.
#. Otherwise a full thread goes, in round-robin order among full threads.
#. Otherwise a thread with any bytes available goes, in round-robin order.
   A partial window is issued at once when no thread is full.

A thread's age counts the cycles in which it has bytes available and is not
selected, and clears when it is selected or has none. In round-robin order
the thread not selected last goes first. After a core reset thread 0 counts
as selected last, so thread 1 goes first.

The selected thread gets ``count = min(32, available)``. Chunks ``r`` and
``r+1`` are read at the next edge, ``p`` advances by ``count``, and every
chunk that lies wholly before the new ``p`` is freed and its credit returned
to the top. Every window ends on a chunk boundary, because the available
bytes stop at the end of ``r`` or ``r+1`` and 32 bytes fit in both only when
``p`` is a chunk's first byte. The new ``p`` is therefore the first byte of
the new ``r``, and no byte of a chunk already read is kept for a later window.

The window rotates bytes ``p`` to ``p+count-1`` out of chunks ``r`` and
``r+1``, with their parity and marks, and holds zeros above ``count``. Parity
is checked on every valid byte, and the first mismatching byte gives a
one-cycle error pulse with the thread and the byte's index in the window.

Decode output
~~~~~~~~~~~~~

The window register W feeds a two-entry buffer B, which feeds the output
register OR. OR loads when it is empty or its window is taken
(``dec_valid`` and ``dec_ready``): from B when B holds a window, else from W,
else it empties. ``dec_ready`` drives only that select, and everything behind
OR runs from a registered copy of the handshake. W moves into B or OR in
every cycle it is valid unless B is full, in which case W holds.

The window credit is an outstanding count, a register that adds each window
that enters the read stage and subtracts each handshake (seen one cycle
late) and each window that a redirect drops. A window may be issued in a
cycle in which the count is below 4, or in which the handshake of the
previous cycle is seen.

One register group of the decode output, the W data (359 flops), is clocked
through ``ild_clock_gate`` (``u_window_gate``), with the enable ``read_valid``
or reset asserted. Every other register of the queue, and every register file
clock pin, stays on ``clk``.

B1 loads only under back-pressure, and a gate whose enable is formed from the
registered valid bits of W, OR, B0 and B1 would close it in nearly every
workload cycle. That gate was built and then taken out again. B1 keeps its
hold multiplexer behind such a gate, because its load needs ``dec_ready`` and
``redirect_valid`` of the same cycle, and with the gate the placement of the
output buffer, where the queue's worst setup paths end, grew 22% in wire
length and failed its global route, where it routes without it. B0 and OR
stay ungated, because every registered enable that covers their loads is open
in nearly every cycle of streaming decode. The entry valid and pending bits
and the read pointers change on bank writes and redirects of the same cycle,
so no registered enable covers them.

Redirect at the queue
~~~~~~~~~~~~~~~~~~~~~

The queue takes ``redirect_valid`` and ``redirect_offset`` straight from the
pins. A redirect of thread ``t`` in cycle ``n`` drops every window of the
thread in the read stage, W, B and the output register's next value, so no
window of the old stream is shown from cycle ``n+1``. At edge ``n+1``, ``p``
becomes ``{5'd0, offset}``, every entry of the thread becomes invalid, its
age clears and no credit is returned for cycle ``n``.

The read side may still select thread ``t`` in cycle ``n``. That window is
dropped before the read stage and takes no window credit, and round robin
counts it as the last selection, so the other thread waits that cycle.

APB block
---------

The APB block sits in the top center, in the ``apb_clk`` domain. ID and CTRL
are APB-domain registers and complete without wait states. ERR, the status
registers and the counters are core-domain registers, read or cleared through
a four-phase request and acknowledge handshake. The APB side raises a request
flop that holds address, direction and write data. The core side synchronizes
it, and it starts the request when it sees the request high and its
acknowledge low. At the start it performs the read or the ERR clear, loads
the read data and raises the acknowledge. The APB side synchronizes the
acknowledge, captures the read data, completes the access and lowers the
request, and the core lowers the acknowledge in turn. A new request waits
for the acknowledge to fall.

The core's request synchronizer and read data register have no reset. The
read data loads only at a start and holds the word read until the next
start. After a core reset the core starts a request only once it has seen
the request low, so it never answers, or reloads the read data under, a
request raised before the reset.

The APB side sees the core reset through two paths on ``pclk``, which
``presetn`` resets neither. The two-flop ``u_apb.u_core_alive_sync`` takes
the output of the core's reset synchronizer. Beside it, the core reset sets
``u_apb.core_reset_flag`` at once, the first ``pclk`` edge after the core's
release clears it, and it passes through the two-flop
``u_apb.u_core_reset_flag_sync``, which is held clear while
``u_apb.u_core_alive_sync`` shows the reset. ``core_alive`` is high when the
first synchronizer shows the core out of reset and the second shows no flag.
It falls at the second ``pclk`` edge after ``rst_n`` falls, for a core reset
of any length, and rises at the second ``pclk`` edge after the core's reset
synchronizer releases, but not before it has been low for one ``pclk``
cycle. While it
is low, the APB side lowers the request and a core-domain access completes
at once with an error, unless the APB side has already captured the
acknowledge of that access, in which case the access completes with the
captured data.

CTRL bits reach the core through one ``ild_sync`` each, whose flops are 0
after a core reset. The parity-error record lives in the core domain, because
an error pulse lasts one core cycle. The register map and the reset behaviour
of each domain are given in the interface document.

The counters are 32 bits wide and wrap. A thread's counters count chunks
captured into the capture FIFO, bytes handed to decode, cycles in which the
``stall`` output of either of its banks is high, chunks resolved with an open
exit, rewrites requested (``rw_req`` pulses) and redirects.

Parity error counters
---------------------

Release 1.5 adds two read-only core-domain registers, PERRS0 at 0x020 and
PERRS1 at 0x024, next to ERR, so that software can tell a single upset from a
failing array without polling ERR, which keeps only the first mismatch. The
change lies in the top alone, in the APB decode and in ``ild_core_regs``.
The queue's ``perr_*`` pins already reach the register block, so no
partition pin or port changes.

PERRS of thread ``t`` counts the ``perr_valid`` pulses with ``perr_thread``
equal to ``t``, one for each window whose parity check on read finds at least
one mismatching byte. The check runs as a window enters W, so a window that
a redirect drops in W, B or OR is counted, as ERR records it, and one that it
drops in the read stage is never checked. The queue is frozen, so no flag at
the decode handshake can tell a dropped window from a taken one. Each counter
is 32 bits wide, wraps, is 0 after a core reset and is not cleared by a write
to ERR. A write is ignored without an error, and a read during a core reset
completes with an error, as for the other counters.

As for the six counters of each thread, the event is registered
(``perr_event[t]``) and each counter has its own ``ild_clock_gate`` whose
enable is the registered event or reset. The APB side adds the words 0x008
and 0x009 to its core-domain decode, and the core side's read select takes
PERRS of thread ``request_address[0]`` where ``request_address[4:3]`` is
``01``. Every other address keeps its release 1.4 behaviour, so 0x020 and
0x024 are the only words that stop answering with an error.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Flops added
     - none
     - 66 (two event flops and two 32-bit counters)
   * - Clock gates added
     - none
     - 2 (``u_perrs_gate`` of each thread)
   * - Words 0x020 and 0x024
     - unmapped, error
     - PERRS0 and PERRS1

Clock gating
------------

Every clock gate is an ``ild_clock_gate`` on the ungated ``clk``, so no
register sits behind two gates. Each enable is formed from registers with a
few gates of logic and includes reset when the gated registers reset. Gated
registers behave exactly as ungated ones at every port.

In a lane bank, each register group of 16 flops or more that holds its value
has a gate of its own. Where the group's load needs an input of the same
cycle (``in_valid``, ``mate_stall`` or ``epoch_now``), the gate opens on a
registered superset and the group keeps its load condition. Where the value
is read only after a load, the group loads in every cycle that its gate is
open. The remaining gate ``u_clock_gate`` keeps the enable of release 1.2
(any of S2 to S6 valid, a tail or rewrite pending, or reset), because the S6
write register clears itself only while this gate is open.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable besides reset
   * - ``u_skid_gate``
     - Skid
     - 273
     - ``skid_valid``, or S0, S1 and S2 all valid
   * - ``u_s1_gate``
     - S1
     - 273
     - ``s0_valid``, or S1 and S2 both valid
   * - ``u_pass_gate``
     - S2 buffer, class flags and ``run_base``
     - 394
     - ``s1_valid``, or S2 valid with ``pass_may_stall``, with the load and
       shift kept
   * - ``u_s2_gate``
     - S2 sequence number, epoch, data and parity
     - 154
     - ``s1_valid``, with the load on ``s1_move`` kept
   * - ``u_d1_gate``
     - D1 chunk fields
     - 154
     - ``s2_valid``
   * - ``u_d2_gate``
     - D2 chunk fields
     - 154
     - ``d1_valid``
   * - ``u_lane_end_gate``
     - End position and open of the 16 lanes
     - 96
     - ``d1_valid``
   * - ``u_window_gate`` in each lane
     - The lane's window register
     - 63
     - S2 valid and the lane not done
   * - ``u_s4_gate``
     - S4
     - 314
     - ``d2_valid``
   * - ``u_s5_gate``
     - S5 and the entry register
     - 319
     - ``s4_valid``
   * - ``u_tail_entry_gate`` of tail entry ``k``
     - Tail entry ``k``
     - 166
     - S5 valid without entry and ``tail_write`` equal to ``k``
   * - ``u_rewrite_entry_gate`` of rewrite entry ``k``
     - Rewrite entry ``k``
     - 23
     - ``resolved_valid`` and ``rewrite_write`` equal to ``k``
   * - ``u_show_gate``
     - Shown chunk
     - 90
     - A tail held, S5 valid without entry, or S4 valid
   * - ``u_resolved_gate``
     - Resolved chunk
     - 94
     - ``show_valid``
   * - ``u_clock_gate``
     - S6 write register, tail and rewrite epochs
     - 194
     - As in release 1.2

The register ``pass_may_stall`` predicts ``own_stall`` a cycle ahead. At
``s1_move`` it is set when some lane's five bytes may all be prefixes, where
a look-ahead byte that S1 has not yet taken counts as a prefix. Otherwise it
takes ``own_stall``, since a held chunk can need another pass only after a
pass that stalled.

A stale chunk in S5 without its entry writes the free tail slot, because a
redirect makes every held tail stale at the same edge. S0 (273 flops) takes a
dispatched chunk on ``in_valid`` with no registered condition ahead of it, so
it stays on ``clk``, as do the valid bits and the tail and rewrite counters.

The queue gates the data of its window register W (enabled while a window
arrives or reset is asserted), and the top gates the data of each thread's
capture FIFO.

At the top, every register group of 16 flops or more that holds its value
under one load enable has a gate of its own. The last dispatched chunk and the
carry buffer entries keep their hold multiplexers under a gate whose enable is
a registered superset of their load, and the other groups have none. Each
enable below except that of the core-domain read data, which has no reset,
is ORed with the domain's reset, and the gates under ``g_thread`` exist once
for each thread.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops after synthesis
     - Enable
   * - ``u_capture.u_head_gate``
     - Capture FIFO head slot
     - 296
     - Head slot loads from fetch or from the second slot
   * - ``u_capture.u_second_gate``
     - Capture FIFO second slot
     - 296
     - Second slot loads from fetch
   * - ``u_carry.u_last_chunk_gate``
     - Last dispatched chunk (``last_data``)
     - 128
     - Capture head valid (the register loads on a dispatch)
   * - ``u_carry.g_entry[e].u_entry_gate``
     - Bytes and tag of carry buffer entry ``e``
     - 246
     - Capture head valid, holding a group that needs an entry, with slot
       ``e`` free next (the entry loads on that group's dispatch)
   * - ``u_carry.g_entry_run[e].u_entry_run_gate``
     - Run data of entry ``e``
     - 128
     - Run scan of slot ``e`` valid (``scan_valid``)
   * - ``u_carry.u_prefix_class_gate``
     - Byte classes of the run scan
     - 119
     - Class cycle valid (``class_valid``)
   * - ``u_carry.u_stage_gate``
     - Second decode cycle registers
     - 59
     - Decode of an open carry starts
   * - ``u_core_regs.g_counter[t].u_chunks_gate`` and the five others
     - Each 32-bit counter of thread ``t``
     - 32 each
     - The counter's registered event is nonzero
   * - ``u_core_regs.g_perrs[t].u_perrs_gate``
     - PERRS of thread ``t``
     - 32
     - The registered parity error event of thread ``t``
   * - ``u_core_regs.u_read_data_gate``
     - Core-domain read data
     - 32
     - Start of a request
   * - ``u_apb.u_response_data_gate``
     - Read data captured in the APB domain
     - 32
     - Acknowledge seen while the request is up

Every enable is formed from registers, except the capture FIFO's, which
takes the fetch handshake and ``dispatch``, as in release 1.2. The dispatch
depends on the banks' registered ``stop`` outputs, which reach the top late
in the cycle, so the new gates take the registered head valid bit instead.
The remaining flops stay on the ungated clock, because they load in every cycle, sit in groups of fewer than
16 flops or need ``redirect_valid`` in their own cycle. They are the valid
bits, pointers, sequence numbers, credits, counter events, synchronizers and
the APB control and request registers.

Floorplan
---------

The outline is a strip with fetch on the north edge and decode on the south
edge. The bank row sits in the middle with the center column between the two
thread pairs, and the queue runs along the south edge with each macro column
under its bank.

.. list-table::
   :header-rows: 1

   * - Region
     - Placement
     - First size
   * - North strip
     - Fetch capture, look-ahead to the mate, carry decoders above their
       bank pairs
     - 261 x 8 um
   * - Banks
     - One row: ``u_bank0`` R0, ``u_bank1`` MY, center column, ``u_bank2``
       R0, ``u_bank3`` MY
     - 56 x 57 um each
   * - Center column
     - Arbiter, resolver, carry state, APB block, redirect capture
     - 29 x 57 um
   * - Middle channel
     - Exit maps and entry offsets east and west, redirect and APB from the
       west edge
     - 261 x 10 um
   * - Queue
     - Full width along the south edge
     - 261 x 23.5 um

Main sizes
~~~~~~~~~~

The first floorplan takes 0.09 um2 per placed cell and is redrawn from the
first synthesis. A ``fakeregfile_32x46`` macro is 6.08 um wide and 16.8 um
tall (102.1 um2).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - Macro area
     - Utilization
     - Area needed
     - Area given
   * - Lane bank
     - 22,000
     - 1,980 um2
     -
     - 62%
     - 3,194 um2
     - 56 x 57 = 3,192 um2
   * - Queue
     - 20,000
     - 1,800 um2
     - 1,634 um2
     - 56%
     - 6,133 um2
     - 261 x 23.5 = 6,134 um2
   * - Top
     - 12,000
     - 1,080 um2
     -
     - 29%
     - 3,741 um2
     - North strip 2,088 um2 and center column 1,653 um2

The top runs at 29% in its own regions, which leaves room for the repeaters
and bus buffers that the channels need. The bank row is ``4 x 56 + 29 =
253`` um wide, and the remaining 8 um of the 261 um width is four 2 um gaps
between its five regions. The height is ``8 + 57 + 10 + 23.5 = 98.5`` um,
rounded to 99 um, so the die is about 261 x 99 um (25,839 um2, 2.6:1) and
the placed cells and macros fill about 48% of it. Channels stay at 10 um or
less.

Pins and macros
~~~~~~~~~~~~~~~

Chunk and look-ahead pins sit on each bank's north edge. Exit-map, entry and
write pins sit on its south edge, because the mirrored outer banks face away
from the center and only one pin plan exists. Each bank's macro set of four
macros (24.3 um wide) sits beneath it in the queue, with the pin edges toward
the logic that drives them.

Bus timing
~~~~~~~~~~

Every bus between the levels starts and ends at a register, and the cycle it
has follows from the pipeline table. Distances are Manhattan, between the
far pin of the outer bank and the middle of the center column.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Time
     - Longest run
   * - Chunk and look-ahead
     - Capture FIFO head, north strip
     - S0 to S2, bank north edge
     - One cycle
     - About 60 um across the pair for look-ahead
   * - Exit map and entry offset
     - S4 in the bank
     - Resolver in the center, then the S5 entry register in the bank
     - One cycle for the round trip
     - About 130 um each way
   * - Stall to the mate
     - ``stall`` register in the bank
     - Freeze of the mate bank
     - One cycle
     - About 60 um
   * - Bank to queue
     - S6 in the bank
     - Macro write beneath the bank
     - One cycle
     - About 20 um
   * - Redirect to the queue
     - West-edge pins
     - Output register select in the queue
     - 481 ps inside the cycle
     - About 130 um from the west edge

The exit-map round trip is the tightest, because it crosses the strip twice
in one cycle with the resolver's logic in between. It sets the repeater plan
of the middle channel.

Channel tracks
~~~~~~~~~~~~~~

Horizontal top-level wiring runs on M2, M4 and M6 in the channels and in the
north strip, and vertical wiring runs over the partitions on M7. The usable
share is taken as 75% of the tracks, to allow for power straps and the pin
access of repeaters.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 10 um
     - Tracks in 8 um
   * - M2
     - 36 nm
     - 277
     - 222
   * - M4
     - 48 nm
     - 208
     - 166
   * - M6
     - 64 nm
     - 156
     - 125
   * - Usable (75%)
     -
     - 480
     - 384

.. list-table::
   :header-rows: 1

   * - Cross-section
     - Signals
     - Usable tracks
     - Use
   * - Middle channel, west of the center
     - 315, made of two exit maps with valid, sequence and epoch (182), entry
       offsets (22), bank stall, stop, rewrite and tail status (10), epochs
       (8), APB (81), redirect (12)
     - 480
     - 66%
   * - Middle channel, east of the center
     - 222, the same without APB and redirect
     - 480
     - 46%
   * - North strip, between the banks of a pair
     - 246, the look-ahead buses both ways (2 x 123)
     - 384
     - 64%
   * - Bank to queue, across the middle channel (vertical)
     - 189 per bank (data, parity, marks, control)
     - about 1,160 on M5 over 56 um
     - 16%

The north strip also carries the top's own cells, so its local wiring takes
part of M2. It is the cross-section to watch in the bus table, which records
the routed figures.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.1 was frozen at commit ``49e9a4f``. Release 1.2 reopened
it for the area recovery of the lane bank (tail and rewrite stores, mark
tables), and release 1.3 reopened it for clock gating, with the power report
of release 1.2 as the reason. The outline below is fixed at the release 1.3
RTL. From then on an RTL change needs a reason from a report, a review row or
a failing test, and the outline stays. It follows from the utilizations of the
release 1.3 placement (lane bank 62%, queue 56% of the core), from the gated
lane bank's placed area (3,618 um2 of cells on the release 1.2 outline, which
at 62% gives a bank of 78.57 um), and from the routing runs of the queue,
which needed a band of 3.24 um without rows above its core. The outline goals
of the sign-off are those of release 1.2 (47,509.0 um2 for the die and
7,005.7 um2 for a lane bank) and 7,095.8 um2 for the queue, as maxima.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Orientation
     - Size (um)
     - Area (um2)
   * - Die
     - 0, 0
     -
     - 349.92 x 123.12
     - 43,082
   * - ``u_bank0``
     - 1.104, 35.370
     - R0
     - 78.57 x 78.57
     - 6,173
   * - ``u_bank1``
     - 81.774, 35.370
     - MY
     - 78.57 x 78.57
     - 6,173
   * - ``u_bank2``
     - 189.552, 35.370
     - R0
     - 78.57 x 78.57
     - 6,173
   * - ``u_bank3``
     - 270.270, 35.370
     - MY
     - 78.57 x 78.57
     - 6,173
   * - ``u_queue``
     - 28.944, 1.104
     - R0
     - 292.008 x 24.30
     - 7,096

The die is 2.84 times as wide as it is tall, and 9.3% smaller than the
release 1.2 die of 370.44 x 128.25 um. The banks of a pair stand 2.100 um
(thread 0) and 2.148 um (thread 1) apart, the center column between the pairs
is 29.208 um wide, and the middle channel between the banks and the queue is
9.966 um high. The north strip above the banks is 8.1 um high. The outline numbers live in
``flow/floorplan.mk``, which every level's floorplan reads.

Layers and power
----------------

Partitions route signals and supplies on M1 to M6, with their supply pins on
M6 straps. The top routes signals up to M7, and M8 and M9 carry only its
power grid. The macros' M4 supply pins are crossed by M5 straps. Each macro
is taken at 1.2 mW in the power-grid analysis, an estimate, because the SRAM
model is abstract.

Static IR drop is limited to 2% of the supply in every rail. Because the
drops of the levels add, the limit is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR-drop share
   * - Top grid (M7 to M9 and the partition pins)
     - 1.2%
   * - Each partition (lane bank, queue)
     - 0.8%
   * - Worst path, top and one partition
     - 2.0%

Verification plan
-----------------

An independent SystemVerilog reference model is written from this document
before the RTL. The self-checking top-level testbench is written from this
document and the interface document by someone other than the RTL's author.
It drives only the top-level ports and never reaches inside the design. It
checks every window against a prediction built from the bytes it sent: byte
order per thread, ``dec_count``, data, parity, start and end marks from the
length rules, the zero rules of the decode port, the register values read
over APB, and that no byte of an old stream is taken after a redirect cycle.
The partitions are tested where they stand, inside the top.

The testbench has twelve runs, selected with ``+test=NAME``. They take less
than 40 seconds together.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks and figures
   * - ``workload``
     - Both threads stream random instructions in pairs every cycle, with a
       burst and a steady window with ``dec_ready`` high
     - ``FIGURE burst_bytes_per_cycle`` (bytes taken at fetch per cycle in
       the burst, which the banks length-decode) at least 64, and
       ``FIGURE decode_bytes_per_cycle`` at least 32. The run gives the
       activity for power
   * - ``latency``
     - One thread idle, the other sending single chunks and pairs spaced so
       that nothing contends, with no more than ``P`` prefix-class bytes in a
       row anywhere in a chunk, because every lane counts. After the figure,
       directed cases behind tails: a chunk held by ``stop`` while a tail
       waits, a redirect over a held rewrite, and a chain of tails cut by a
       redirect at every cycle, checked by cycle counts and by ``REWRITES``
     - ``FIGURE latency_cycles`` at most 14, worst chunk of the uncontended
       part; the tail cases by their own cycle bounds
   * - ``random``
     - Random chunk patterns, bubbles, prefix runs, VEX and undefined opcodes
       on both threads
     - Marks and bytes against the prediction
   * - ``prefix``
     - Long prefix runs (extra passes, stalls, tails, rewrites), including
       four 66h at the end of a chunk and a successor that starts 66h 90h
       after a fetch bubble
     - Tail chunks and rewrites, no chunk lost, full rate afterwards,
       look-ahead matched while frozen
   * - ``bubble``
     - A one-cycle fetch bubble followed by back-to-back pairs, and fetch
       alternating threads one pair a cycle
     - No cycle lost after the bubble, and 32 bytes a cycle taken at fetch
       when the threads alternate
   * - ``lone``
     - One thread streams while the other sends a single chunk
     - The lone chunk's window within the latency bound
   * - ``redirect``
     - Redirects in mid-traffic on either thread, at every offset, with and
       without decode back-pressure, chunks presented in the redirect cycle
     - No old byte taken after the redirect cycle, the other thread
       unaffected
   * - ``backpressure``
     - Random ``dec_ready`` while both threads stream
     - No window lost or repeated, windows held while not taken
   * - ``parity``
     - Parity injection on either thread through CTRL
     - The flipped parity bit on the port, the ERR record read and cleared
       over APB
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, also under decode back-pressure and
       in a fetch handshake cycle, then fetch and APB accesses in the first
       cycle after it ends
     - Ports low in the reset cycle, queue empty, counters 0, CTRL kept,
       core-domain accesses answered with an error during the reset
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic and in mid-access, then an access in
       the first cycle after it ends
     - ``apb_pready`` low in the reset cycle, CTRL at its reset value, core
       traffic undisturbed
   * - ``apb``
     - Every register read and written, unmapped addresses, threads disabled
       and enabled, a chunk of the wrong parity
     - Reset values, access types, PSLVERR, ID value, counter values against
       the traffic sent

The latency of a chunk counts the cycles from its fetch handshake to the
decode handshake of its first byte, both included. Each figure line is
printed by one run only, and the locked limits hold its goal. A figure for
which no run was made stays open and is not reported as met.

The project's own scripts add a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, and flat timing across the hierarchy with extracted parasitics at both
corners.

Two directed testbenches of the top run beside the locked one as extra
benches of the top's sign-off, each once with ``+test=all +seed=1``, so that
its coverage and mutant checks count them. The parity error counters' bench
(``tests/bench/ild_perrs_tb.sv``, ``make perrs-bench``) checks PERRS, and the
top's own bench (``tests/bench/ild_own_tb.sv``, ``make own-bench``) checks
the three repairs of release 1.5.1 (the z immediate behind 66h and REX.W in
the lanes and the carry decoder, CHUNKS in the redirect cycle, and a core
reset that meets a waiting APB access) and the core's release as the APB
side sees it, with core-domain reads back to back across the rise of
``rst_n`` at 80 rise times. It also holds cases for three mutants
that the locked bench leaves alive (prefixes first seen in a later pass,
closed exits beside an open chain, and redirects that meet a pair on its way
to the queue), and runs as an extra bench of the lane bank's and the queue's
sign-off too. With both, the sign-off of run T42 covers 100% of the top's
lines and branches, against 99.8% by the locked bench alone. Each bench must
fail on a bad design: ``make perrs-bench-case`` runs the counters' bench on
release 1.4's RTL and on broken counters, and ``make own-bench-case`` runs
the own bench on copies of the RTL with one repair undone or one of those
mutants applied.
