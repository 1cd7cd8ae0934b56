Scan shift
==========

Each level's placed, scan-stitched netlist (``build/LEVEL/pnr/LEVEL.placed.v``
of 2026-12-21, 09:06 to 09:08) ran in the simulator, four-state, with the
kit's cell models mapped to the L, R and SL flavours at run time and a 50 ps
output delay on the flops, and the project's clock gate and register file
models. scan_en and test_mode were held at 1, clk and pclk ran in phase at
100 MHz, and resets were held inactive. The top ran with its partitions as
port stubs, so only its own chains were shifted.

Every chain of the flow's ``scan_chains.txt`` got a walking one, a walking
zero and random bits, 64 bits longer than the longest chain, then a flush.
Each scan_out had to repeat its scan_in exactly the chain's length later,
inverted when the count of QN flops is odd. The check also traces every
chain through the netlist, across buffers and inverters, and requires every
scan flop to be on exactly one chain.

Command: ``make scan-shift`` (one target a level, ``scan-shift-LEVEL``),
with ``tools/sim_checks.mk`` included.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Parity
     - Shift cycles
     - Result
     - Run (s)
   * - ild_lane_bank
     - 0 to 19, clk
     - 377 (0 to 3), 376 (4 to 19)
     - inverted (0 to 3), direct (4 to 19)
     - 826
     - 20 of 20 pass
     - 2.9
   * - ild_queue
     - 0 to 7, clk
     - 226 (0), 225 (1 to 7)
     - direct (0), inverted (1 to 7)
     - 524
     - 8 of 8 pass
     - 1.4
   * - ild_top
     - 88 to 98, clk; 99, pclk
     - 351 (88 to 91), 350 (92 to 98), 52 (99)
     - inverted (88 to 91), direct (92 to 99)
     - 774
     - 12 of 12 pass
     - 3.9

Each measured length and inversion equals the report's. Repair inverters sit
on the bank and queue chains in pairs (up to 154 on bank chain 15). The top
has four flops off the chains, the two reset synchronizers, as intended.
Bank and queue have none.

Broken inputs
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``scan-shift-case``
     - ``tests/cases/scan_cut``: three chains, chain 1 cut
     - chain 1 fails, 0 and 2 pass
   * - ``scan-shift-cut-ild_lane_bank``
     - copy with the middle flop of chain 10 taking its scan input from 0
     - chain 10 fails, 19 pass
   * - ``scan-shift-cut-ild_queue``
     - the same on chain 3
     - chain 3 fails, 7 pass
   * - ``scan-shift-cut-ild_top``
     - the same on chain 99, the pclk chain
     - chain 99 fails, 11 pass

Each of these targets passes only when the named chain fails and no other.

Routed netlists
---------------

``make scan-shift-routed`` runs the same shift on each level's routed netlist
(``6_final.v`` of runs B13, Q9 and T4, the top with the routed partitions as
stubs), after the clock tree, repair and fill. Every chain passed: 20 of 20 in
the lane bank, 8 of 8 in the queue and 12 of 12 at the top, each with the
pattern out intact and no disagreement with the traced chain.
