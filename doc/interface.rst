Mangawhai-ILD interface
=======================

Mangawhai-ILD (module ``ild_top``) has four interfaces: fetch on the north
edge, decode on the south edge, and redirect and APB on the west edge. Fetch
and decode run on the core clock ``clk``, and APB on its own clock ``pclk``,
which is asynchronous to ``clk``. Every input is sampled, and every output
changes, at the rising edge of its clock. This document gives what you see at
the ports and registers, fully enough to verify the design from it. The
internal rules that decide the marks and the order of windows are in the
specification.

Ports
-----

Budgets are the external delays in mode ``func``. The inside share is what
is left of the period after the external delay and the 30 ps setup
uncertainty. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 18 38

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (inside)
     - Meaning
   * - ``clk``
     - in
     - 1
     - north, center
     - 1.111 ns period
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - north, center
     - asynchronous
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - west
     - 10 ns period
     - APB clock
   * - ``presetn``
     - in
     - 1
     - west
     - asynchronous
     - APB reset, active low, asserted asynchronously
   * - ``fetch_valid``
     - in
     - 4
     - north
     - 450 ps (631 ps)
     - Slot ``s = 2t+p`` holds a chunk of thread ``t`` with parity ``p``
   * - ``fetch_data``
     - in
     - 512
     - north
     - 450 ps (631 ps)
     - Slot ``s`` at ``[128s+127:128s]``, byte ``k`` of a slot at
       ``[8k+7:8k]``
   * - ``fetch_ready``
     - out
     - 2
     - north
     - 500 ps (581 ps)
     - Thread ``t`` can take a group in its two slots (registered)
   * - ``redirect_valid``
     - in
     - 2
     - west
     - 600 ps (481 ps)
     - Redirect of thread ``t``
   * - ``redirect_offset``
     - in
     - 10
     - west
     - 600 ps (481 ps)
     - Thread ``t`` at ``[5t+4:5t]``: byte offset of the new stream in its
       first 32-byte block
   * - ``dec_valid``
     - out
     - 1
     - south
     - 420 ps (661 ps)
     - A window is shown (registered)
   * - ``dec_tid``
     - out
     - 1
     - south
     - 420 ps (661 ps)
     - Thread of the window
   * - ``dec_count``
     - out
     - 6
     - south
     - 420 ps (661 ps)
     - Valid bytes in the window, 1 to 32
   * - ``dec_data``
     - out
     - 256
     - south
     - 420 ps (661 ps)
     - Window bytes, byte ``k`` at ``[8k+7:8k]``
   * - ``dec_parity``
     - out
     - 32
     - south
     - 420 ps (661 ps)
     - Stored parity bit of each byte (even parity)
   * - ``dec_start``
     - out
     - 32
     - south
     - 420 ps (661 ps)
     - An instruction starts at the byte
   * - ``dec_end``
     - out
     - 32
     - south
     - 420 ps (661 ps)
     - An instruction ends at the byte (its last byte)
   * - ``dec_ready``
     - in
     - 1
     - south
     - 560 ps (521 ps)
     - The decoder takes the window shown
   * - ``apb_paddr``
     - in
     - 12
     - west
     - 4.0 ns (5.97 ns)
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - 4.0 ns (5.97 ns)
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - 4.0 ns (5.97 ns)
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - 4.0 ns (5.97 ns)
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - 4.0 ns (5.97 ns)
     - Access completes
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - 4.0 ns (5.97 ns)
     - Access completes with an error
   * - ``scan_en``
     - in
     - 1
     - east
     - static
     - Scan shift enable, held high in mode ``shift`` and low in mode
       ``func``
   * - ``test_mode``
     - in
     - 1
     - east
     - static
     - Test mode, held high in mode ``shift`` and low in mode ``func``
   * - ``scan_in``
     - in
     - 100
     - east
     - 2.0 ns in mode ``shift``
     - Chain inputs: ``[20b+19:20b]`` bank ``b``, ``[87:80]`` queue,
       ``[99:88]`` top. Chain 99 is on ``pclk``, every other chain on ``clk``
   * - ``scan_out``
     - out
     - 100
     - east
     - 2.0 ns in mode ``shift``
     - Chain outputs, same order

Fetch
-----

A handshake of thread ``t`` happens in a cycle in which ``fetch_ready[t]``
is high and ``fetch_valid[2t]`` or ``fetch_valid[2t+1]`` is high. In one
cycle a thread can present its even chunk, its odd chunk, or an aligned pair
with the even chunk first. Fetch presents each thread's chunks in stream
order, and the parity of a chunk is bit 4 of its address. While
``fetch_ready[t]`` is low, the thread's valid bits and data are ignored and
need not be held.

Each thread expects a chunk parity, which is even after a core reset and
``offset[4]`` after a redirect, and alternates with every chunk taken.

.. list-table::
   :header-rows: 1

   * - Slots valid
     - Expected
     - Taken
     - Discarded
   * - Even, or even and odd
     - even
     - Both valid chunks, in order
     -
   * - Odd only
     - even
     -
     - Odd
   * - Odd, or even and odd
     - odd
     - Odd
     - Even, if valid
   * - Even only
     - odd
     -
     - Even

A discarded chunk completes the handshake but is never decoded and never
counted. After a core reset the stream of each thread starts at byte 0 of
its first chunk. To start elsewhere, you send a redirect.

``fetch_ready[t]`` is high when the thread is enabled in CTRL, its capture
FIFO has room for another group and it holds credit for at least two chunks.
Each thread has 64 chunks of credit, returned as the queue passes the
chunks to decode, so ``fetch_ready`` falls when the decoder is slow. With
``dec_ready`` high a thread can send a pair every cycle.

A redirect of thread ``t`` in cycle ``n`` (``redirect_valid[t]`` high) starts
a new stream at byte ``offset[3:0]`` of a chunk of parity ``offset[4]``, with
``offset = redirect_offset[5t+4:5t]``. Every chunk of the thread taken before
cycle ``n`` is dropped, chunks of the thread presented in cycle ``n`` are
discarded, and ``fetch_ready[t]`` is high in cycle ``n+1`` when the thread is
enabled. A redirect needs no handshake and is taken whether or not
``fetch_ready[t]`` is high.

Decode
------

The decoder takes a window at an edge at which ``dec_valid`` and
``dec_ready`` are both high. Each thread's windows follow its byte stream
without gaps or repeats. A window starts at the thread's byte pointer and
holds ``dec_count`` bytes (1 to 32), with their parity and marks. After a
redirect the thread's first window starts at byte ``offset[3:0]`` of the new
stream's first chunk.

* While ``dec_valid`` is low, ``dec_tid``, ``dec_count``, ``dec_data``,
  ``dec_parity``, ``dec_start`` and ``dec_end`` are 0.
* While ``dec_valid`` is high, bytes ``k >= dec_count`` have data, parity,
  start and end all 0.
* A window stays on the port unchanged until it is taken. The one exception
  is a redirect of its thread (see Where requests meet).
* ``dec_start[k]`` is set when an instruction starts at byte ``k``, and
  ``dec_end[k]`` when byte ``k`` is an instruction's last byte. An
  instruction can start in one window and end in a later one. Lengths follow
  the length rules of the specification, including 15 for an instruction
  that would pass 15 bytes and the fixed lengths of undefined opcodes.
* ``dec_parity[k]`` is the parity stored at fetch (XOR of the byte's eight
  bits), inverted for the injected byte when injection is on. The design
  checks it on read and records the first mismatch in ERR.

When both threads have a full window (32 bytes) ready, the windows alternate
between them. A thread with fewer than 32 bytes ready is served at once when
the other thread has no full window, and otherwise after four cycles of
waiting, as long as the decoder takes windows. A chunk handshaken at fetch reaches the decode port in 14 cycles
(counting both the fetch and the decode cycle) when the other thread is
idle, ``dec_ready`` is high and no lane needs an extra prefix pass. Each
extra pass adds a cycle.

APB
---

The APB port is an APB3 completer with ``apb_pready`` and ``apb_pslverr``.
Every access is a 32-bit word, and ``apb_paddr[1:0]`` is ignored. ID and
CTRL complete in the access phase without wait states. Every other register
is in the core domain and completes after a request and acknowledge
handshake across the clocks. This takes several pclk cycles (an estimate of
three to five at 900 MHz on ``clk``), and you must not assume a number.
``apb_prdata`` and ``apb_pslverr`` are 0 except in the cycle an access
completes, and ``apb_prdata`` is 0 for a write.

An address not in the table completes with ``apb_pslverr`` high and
``apb_prdata`` 0. A write to a read-only register is ignored without an
error. Reserved bits read 0 and ignore writes.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
   * - 0x000
     - ID
     - APB
     - RO
     - 0x494C4401
   * - 0x004
     - CTRL
     - APB
     - RW
     - 0x00000003
   * - 0x008
     - ERR
     - core
     - RO, W1C
     - 0x00000000
   * - 0x010
     - STATUS0
     - core
     - RO
     - 0x00000000
   * - 0x014
     - STATUS1
     - core
     - RO
     - 0x00000000
   * - 0x020
     - PERRS0 (release 1.5)
     - core
     - RO
     - 0
   * - 0x024
     - PERRS1 (release 1.5)
     - core
     - RO
     - 0
   * - 0x100 + 0x20t
     - CHUNKS of thread ``t``
     - core
     - RO
     - 0
   * - 0x104 + 0x20t
     - BYTES
     - core
     - RO
     - 0
   * - 0x108 + 0x20t
     - STALLS
     - core
     - RO
     - 0
   * - 0x10C + 0x20t
     - OPENS
     - core
     - RO
     - 0
   * - 0x110 + 0x20t
     - REWRITES
     - core
     - RO
     - 0
   * - 0x114 + 0x20t
     - REDIRECTS
     - core
     - RO
     - 0

.. list-table:: CTRL fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - Thread 0 enable
     - ``fetch_ready[0]`` may rise
   * - 1
     - Thread 1 enable
     - ``fetch_ready[1]`` may rise
   * - 8
     - Injection enable
     - Invert the stored parity of one byte in every chunk of the chosen
       thread written to the queue
   * - 9
     - Injection thread
     - Thread whose chunks get the inverted parity
   * - 19:16
     - Injection byte
     - Byte of the chunk (0 to 15)

.. list-table:: ERR fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - Valid
     - A parity mismatch was seen since the last clear
   * - 1
     - Thread
     - Thread of the window
   * - 12:8
     - Byte
     - Index in the window (0 to 31) of the first mismatching byte

ERR keeps the first mismatch after a clear, and later mismatches leave it
unchanged. A write with bit 0 set clears it, and a write with bit 0 clear
has no effect.

.. list-table:: STATUS0 and STATUS1 fields (thread 0 and thread 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - Level
     - Entries written to the thread's queue and not yet freed (0 to 64)
   * - 12:8
     - Carry
     - The resolver's carry register. Bit 12 clear: entry offset of the next
       chunk in bits 11:8. Bit 12 set: the last resolved chunk ends in an
       open instruction that starts at the byte in bits 11:8
   * - 17:16
     - Tails
     - Sum over the thread's two banks of each bank's outstanding count
       (tails, the resolved chunk awaiting its marks, and rewrites, each
       bank saturated at 3), saturated at 3

All fields of a STATUS word are read at one core edge, from registers at
different stages of the pipeline, so during traffic they need not agree
with each other.

The six counters of each thread are 32 bits wide and wrap. CHUNKS counts
chunks taken at fetch, never a discarded one, BYTES the bytes handed to
decode (the sum of ``dec_count`` over the thread's windows taken), STALLS the
cycles in which either bank of the thread stalls for an extra prefix pass,
OPENS the chunks resolved with an open exit (also a chunk of a redirected
stream that resolves at the redirect edge), REWRITES the rewrites requested
(a tail of a redirected stream is dropped without a request, also when it
resolves at the redirect edge) and REDIRECTS the redirects. A read returns
the value at one core edge during the access.

Parity error counters
~~~~~~~~~~~~~~~~~~~~~

PERRS0 and PERRS1 are added in release 1.5. In release 1.4 the words 0x020
and 0x024 are unmapped and complete with an error.

PERRS of thread ``t`` counts the windows of thread ``t`` whose parity check
on read finds at least one mismatching byte. The check runs as a window
enters the queue's window register W, which feeds a two-entry buffer and the
output register (specification, section Decode output). A window that a
redirect drops in W, in the buffer or in the output register is therefore
counted, as ERR records it, and one that it drops in the read stage, ahead
of W, is never checked. Two mismatching bytes in one window count once. With
parity injection on, every window of the injected thread that holds the
injected byte counts. Each counter is 32 bits wide, wraps, is 0 after a core
reset and keeps counting while ERR holds a record. A write to ERR clears ERR
only, never a PERRS counter. A write to PERRS is ignored and completes
without an error. A read during a core reset completes with an error, as for
the other core-domain registers, and an APB reset alone leaves both counters
unchanged.

A window is counted within five core edges after it is first presented at
the decode port, because the check, its result and the event are each
registered. A read returns the value at one core edge during the access.

Resets
------

Each domain can be reset alone. ``rst_n`` and ``presetn`` are asserted
asynchronously and released through a two-flop synchronizer in their own
domain, so the logic leaves reset two edges of its clock after the pin
rises. Hold ``rst_n`` low for at least four ``clk`` cycles and ``presetn``
for at least two ``pclk`` cycles.

.. list-table:: Core reset (``rst_n``) alone
   :header-rows: 1

   * - Item
     - Behaviour
   * - ``fetch_ready``, ``dec_valid``
     - 0 from the moment ``rst_n`` falls, in the same cycle
   * - Other decode outputs
     - May keep the last window until the first ``clk`` edge in reset, then 0
   * - Core state
     - Queue empty, pointers, sequence numbers and epochs 0, credits 64,
       carries closed at 0, capture FIFOs empty, counters and ERR 0, CTRL
       synchronizers 0
   * - ``redirect_valid``, ``dec_ready``, ``fetch_valid``
     - Ignored until the synchronizer releases
   * - APB domain
     - CTRL keeps its value, and ID and CTRL accesses work. A core-domain
       access completes with an error while the APB side sees the core in
       reset (see Where requests meet)
   * - After release
     - ``fetch_ready[t]`` rises once the thread's enable has passed its
       synchronizer, typically at the fifth ``clk`` edge after ``rst_n``
       rises. Do not assume a fixed cycle: drive ``fetch_valid`` from the
       first cycle after reset, and expect no handshake until
       ``fetch_ready`` is high

.. list-table:: APB reset (``presetn``) alone
   :header-rows: 1

   * - Item
     - Behaviour
   * - ``apb_pready``
     - 0 from the moment ``presetn`` falls, in the same cycle, until the
       synchronizer releases
   * - APB state
     - CTRL at 0x00000003, no request pending, read data 0
   * - Access in progress
     - Abandoned. The master must start it again after the reset. An ERR
       clear in progress may or may not have taken effect
   * - Core domain
     - Untouched: traffic, counters and ERR go on. Once the new CTRL value
       has crossed, both threads are enabled and injection is off
   * - After release
     - An access that starts in the first cycle after ``presetn`` rises
       waits with ``apb_pready`` low until the synchronizer releases, then
       completes normally. A core-domain access can also wait for the
       acknowledge of an abandoned access to fall

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A chunk of thread ``t`` presented in its redirect cycle
     - The handshake completes when ``fetch_ready[t]`` is high, and the
       chunk is discarded. The new stream's first chunk can be presented
       from the next cycle. The other thread's chunks in that cycle are
       taken as usual
   * - A redirect of thread ``t`` in cycle ``n`` while a window of ``t`` is
       on the decode port
     - Only the window shown in cycle ``n`` may be of the old stream, and
       the decoder may take it in cycle ``n``. From cycle ``n+1`` no window
       of the old stream is shown: ``dec_valid`` falls or the port shows a
       window of the other thread, although the old window was not taken.
       This is the one case in which a window leaves the port without a
       handshake
   * - Redirects of both threads in one cycle
     - Each acts on its own thread as if alone
   * - Redirects of one thread in consecutive cycles
     - Each acts, and the last one sets the stream
   * - A redirect while the core domain is in reset
     - Ignored
   * - A rewrite and a read of one queue entry
     - A pending entry is never counted as ready, so its bytes are not
       delivered. It counts as ready from the cycle after its rewrite is
       written, and a read made at the rewrite's edge is not used. Decode
       never sees a byte before its marks are final
   * - A new chunk and a rewrite for one macro set
     - The new chunk is written first. The rewrite waits for the first
       cycle in which the bank has no new chunk to write, which the
       arbiter's skipped dispatch guarantees. They never share a write cycle
   * - Both threads with a window ready
     - Round robin, with the age and partial-window rules of the
       specification
   * - An APB access to a core-domain register while the core domain is in
       reset
     - Completes with ``apb_pslverr`` 1 and ``apb_prdata`` 0, and has no
       effect. An access that starts once the APB side sees the reset
       completes in its access phase. For every reset of at least four
       ``clk`` cycles, an access already waiting when ``rst_n`` falls, or
       started before the APB side sees the reset, completes so within three
       ``pclk`` cycles of the fall. An access that the core had answered just
       before the reset completes either with that error or with exactly the
       value that the core read, and which of the two you get is free. ID
       and CTRL accesses are normal
   * - An APB access in the first cycle after ``rst_n`` rises
     - ID and CTRL are normal. A core-domain access completes with an error
       while the APB side still sees the core in reset (up to three ``pclk``
       cycles after ``rst_n`` rises), and normally after that. You must
       accept either outcome in that window
   * - ``rst_n`` alone in mid-traffic
     - See Resets. Chunks in flight and windows not yet taken are lost, and
       fetch starts each thread again at byte 0 of an even chunk or with a
       redirect
   * - ``presetn`` alone in mid-traffic
     - See Resets. Fetch and decode traffic is not disturbed
   * - A reset asserted in a handshake cycle
     - ``fetch_ready`` and ``dec_valid`` are 0 in the cycle ``rst_n`` falls,
       and ``apb_pready`` is 0 in the cycle ``presetn`` falls, so no transfer
       completes into logic in reset. ``rst_n`` does not affect
       ``apb_pready``, and ``presetn`` does not affect ``fetch_ready`` or
       ``dec_valid``
   * - A thread disabled in CTRL
     - ``fetch_ready[t]`` falls a few ``clk`` cycles after the write
       completes. Chunks taken before that go on to decode, redirects are
       still taken, and the other thread is unaffected. When it is enabled
       again, the thread goes on with the parity and stream it expected
   * - A chunk of the wrong parity
     - Discarded with the handshake completed (see Fetch), not counted in
       CHUNKS, and the expected parity is unchanged
   * - A parity mismatch in the cycle of an ERR clear
     - The mismatch is recorded
   * - Two mismatches in one window
     - ERR gives the lower byte index
   * - Injection changed while chunks are in flight
     - Chunks written to the queue after the new CTRL value has crossed are
       affected. For a chunk in flight at the write the outcome is free
   * - A counter read while it counts
     - The value at one core edge during the access. Events in the same
       cycles may or may not be included
   * - ``dec_ready`` high while ``dec_valid`` is low
     - No effect
