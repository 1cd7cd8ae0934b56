Top placement, runs P1 and P2: carry decoder and dispatch paths
===============================================================

The first placement of every level used the first complete RTL. The lane bank
and the queue came within 20 ps of the clock, but the top missed by 443 ps,
with 184.7 ns of negative slack spread over the carry decoders.

Cause
-----

Three groups of paths failed. The carry decoder started its first cycle from
the resolver's combinational result, so one cycle held the two chained exit-map
selections of the resolver, the choice of the carry buffer entry, the opcode
position after the prefix run and the 6-byte window at that position (42 cells).
The run data of the carry buffer (the prefix run from every byte) was computed
as a serial chain in one cycle (36 cells). The dispatch decision used the
redirect pins, which arrive 600 ps into the cycle, and drove the banks'
``in_valid`` through 12 cells.

::

   -443.2  42  g_thread[1].u_resolver.next_rseq[0]  ->  g_thread[1].u_carry.stage_body[9]
   -308.9  12  redirect_valid[1]                     ->  u_bank3/in_valid
   -277.4  36  g_thread[0].u_carry.entry_run_67[1][14]

Fix
---

The carry decoder now starts from the registered open carry, which loses no
cycle because an open chunk's successor reaches the resolver at least three
edges after it. The run data is computed over two cycles after the buffer
entry is pushed, as a log-step scan. A chunk dispatched in its thread's redirect
cycle carries the old epoch and is dropped by the bank, so the redirect pins
left the dispatch decision, which now depends on registers only.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst path depth
   * - P1
     - -443.2
     - -184.7
     - 42
   * - P2
     - -116
     - -4.74
     - 25

P2 still missed, on the same carry decoder paths at 25 cells, which run P3
explains. Hold, routing and the other corners were not run.
