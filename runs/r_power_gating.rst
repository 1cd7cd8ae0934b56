Clock gating of release 1.3, runs P1, B22 to B24, Q28 to Q31 and T28 to T32
===========================================================================

Release 1.2 clocked nearly every holding register of the design in every
cycle. The lane bank had one coarse gate for D1 to S6 and the tail block,
whose enable was open in 94.7% of the workload's cycles, the queue gated only
its window register W, and the top only its capture FIFO. The power breakdown
of release 1.2 (``runs/power_breakdown_v12.rst``, from build V6) put the idle
flop and clock power of all holding groups at 26.0 mW over the design, with
the lane bank's tail entries, skid, S2, S4 and S5, and the top's carry
registers first in the gating order. Release 1.3 gates each such group at its
load enable through ``ild_clock_gate``, with the rules of the specification's
section Clock gating and review rows G1 to G5.

RTL
---

.. list-table:: Gates and synthesis by level, release 1.2 (build V6) and release 1.3 (working build)
   :header-rows: 1

   * - Level
     - Gates
     - Flops behind a gate
     - Synthesized cells
   * - Lane bank
     - 1, then 43
     - 3,816 of 5,269, then 4,910 of 5,270
     - 24,397, then 19,976
   * - Queue
     - 1, then 1
     - 359 of 1,801 (W)
     - 9,000, then 9,259
   * - Top
     - 4, then 32
     - 1,184 of 3,910 (capture FIFO), then 3,740 of 3,910
     - 18,010, then 16,737

The queue's 259 more cells come from the gate cell of the clock trees' SLVT
threshold voltage, which synthesis counts about 10 ps faster than the RVT
cell of release 1.2 on the path into W. The same RTL synthesizes to 9,016
cells with the RVT cell.

In the lane bank the coarse gate keeps only the S6 write register, which
clears itself when idle, and the two store epochs. Each other group has a gate
of its own on the ungated clock, whose enable folds the coarse enable in, so
no register stands behind two gates. The tail and rewrite entries lose their
hold multiplexers, which accounts for most of the 4,421 cells. Groups whose
load needs an input of the same cycle (the skid, S1 and S2 on ``in_valid`` and
``mate_stall``) keep their multiplexers under a gate with a registered
superset enable. S0 stays on the clock.

The queue's gate on B1 (run Q28) was taken out again, see below. At the top,
the first version opened the gates of the last dispatched chunk and of the
carry buffer entries on ``dispatch``. That signal waits for the banks'
``stop`` outputs, and with it on some forty gate enables run T28 missed setup
by 32.4 ps on the dispatch to ``fetch_ready`` path through a ten-stage buffer
tree. Those gates now open on the registered capture head valid bit, and the
registers keep their multiplexers (1,240 cells more).

Each level is compared with release 1.2 in every cycle at every port on the
bench's twelve tests at seeds 1 to 3 (``make shadow``, 36 runs, all three
levels pass). The locked bench passes at every level.

Two changes came from the sign-off's RTL reader, which reads the RTL with
Yosys. An array whose elements are written under different gated clocks (the
tail and rewrite stores, the top's counters and carry entries) was left as a
memory that it could not map (``$mem_v2``), and the reader named 18 register
bits of the carry entries' unpacked opcode arrays after the reading wires, so
that the next states of 100 stage registers behind them could not be paired
(first top sign-off on run T31). Each entry is now a register of its own in
its gate's generate block, read through a wire array, and the opcode
positions are packed words. The ``rtl`` item then passes at every level.

Layout
------

Each gate is copied at placement into groups of at most 32 registers, placed
at their centre (``flow/clock_gates.tcl``), so that each copy drives its
registers as a leaf of the tree, and the repair then buffers the copies'
enables and test enables with the constants of ``scan_en`` and ``test_mode``
lifted (``flow/scan_tree.tcl``). Repair may size a gate within the SLVT sizes
at every stage. The queue's hook hangs each set of register files only on a
leaf whose path from the clock port holds buffers and inverters alone.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Result
   * - P1
     - lane bank
     - gated RTL on the release 1.2 outline of 83.70 um, placement only
     - 3,618 um2 of cells, 54%: the outline becomes 78.57 um square at 62.0%
   * - B22
     - lane bank
     - 78.57 um, gates copied at the clock tree stage
     - electrical item fails: 17 gate test enables at 327 ps against 320 ps,
       and ``mate_stall`` without a port buffer; 8.08 mW
   * - B23
     - lane bank
     - gates copied at placement, port buffers held
     - slack, clocks, power and electrical pass, 8.07 mW
   * - B24
     - lane bank
     - gates sized by repair at every stage, store entries as registers of
       their own
     - SIGNOFF PASS, 8.16 mW, setup +18.6 ps, hold +9.0 ps
   * - Q28
     - queue
     - B1 under a gate with a registered superset enable
     - placed wire 173,183 um against 141,982 um, global route overflows
       (21% of the die over 100%)
   * - Q29
     - queue
     - without the B1 gate, release 1.2 strip
     - routes clean, placed wire 142,010 um
   * - Q30, Q31
     - queue
     - release 1.3 strip (same width, new pin places), gate copies at
       placement, gate sizing
     - SIGNOFF PASS, 106.64 mW, setup +18.6 ps, hold +11.0 ps
   * - T28
     - top
     - gates on ``dispatch``
     - setup -32.4 ps
   * - T29
     - top
     - gates on the head valid bit
     - setup +17.6 ps, a bank 20.5 ps off the top's mean at SS
   * - T30
     - top
     - on B24 and Q31
     - setup -568 ps: the routed hold repair put a delay cell at the middle
       of the queue for a pin on its edge
   * - T31
     - top
     - hold repair beside the pin, plain buffers where setup is short
     - every own check passes
   * - T31x
     - top
     - tree built with ``-max_skew 15``
     - 4,798 hold buffers against 4,441, not taken
   * - T32
     - top
     - packed opcode words
     - sign-off passes but the static drop, 145.61 mW

Power
-----

On the sign-off's workload at TT the lane bank falls from 13.38 to 8.16 mW,
the queue from 106.68 to 106.64 mW and the top with every partition from
169.27 to 145.61 mW. The logic power of the top with every partition, less
the register files' estimate, falls from 69.55 to 45.92 mW (34.0%), and the
four lane banks carry 20.9 mW of the 23.6 mW gained. Copying the gates costs
clock power: a trial layout of the bank without the copies read 7.63 mW, with
clock power 1.16 mW against 1.65 mW. The copies keep the bank's insertion
delay under release 1.2's, which review row G2 asks for. The breakdown by
group is in ``runs/power_breakdown_v13.rst``.

Clock trees and hold
--------------------

Every partition's insertion delay stays at or below release 1.2's (sign-off
mean clock arrival, SS and FF): the lane bank 181.2 and 113.5 ps, then 169.4
and 105.1 ps; the queue 129.7 and 78.3 ps, then 123.3 and 77.5 ps. The top's
own registers stand at 262.7 and 167.7 ps against 268.8 and 168.3 ps.
``make clocks-ild_top`` now judges the partitions' clock pin trims on the
extracted arrivals at SS and FF. On release 1.2's top it fails, because the
trims of ``u_bank0`` and ``u_bank3`` moved them from -4.3 to +15.2 ps at SS and
from +2.7 to +14.5 ps at FF. On run T32 every partition stands within 20 ps
of the top's mean at both corners, and no trim moves its partition away at
both.

The hold buffers rose at every level but the queue. The gated branches leave
the trees less even than release 1.2's (lane bank skew 23.2 ps against
8.5 ps), and the narrower die shortens the fetch paths. The top holds 5,150
hold buffers against 2,808, 2,670 of them on the fetch inputs against 2,054,
so review row G2's limit on the fetch inputs is not met. A tree bounded to
15 ps of skew (run T31x) moved buffers from the fetch inputs to the banks'
outputs and added 357 in all. The placed total still falls, from 149,564 to
136,023 cells.

Findings of the release 1.2 review
----------------------------------

The queue synthesized to 9,000 cells in release 1.2 against 8,509 before run
C5. Synthesis of the release 1.2 RTL under the constraints of commit
``7d95adb`` and of release 1.2, and under each with the other's
``redirect_valid`` setup budget, gives 8,525 and 9,016 cells, and 8,525 and
9,016 again with the budgets swapped, so the 10 ps taken from that budget
(710 to 720 ps of input delay) accounts for all 491 cells. The hold budgets
of run C5 change nothing. ``redirect_valid`` selects every bit of the 359-bit
multiplexers in front of ``or_q``, ``b0_q`` and ``b1_q``, and with 10 ps less
synthesis moves the late select to the last gate of each bit, with an
inverter a bit and faster cells: the logic in front of those registers grows
from 1,952 to 2,754 cells, inverters from 153 to 896.

The lane bank's 287 scan enable cells (``rebuffer*``) are placed by the
timing-driven global placement's own design repair, which buffers the
enable's 5,269 ``SE`` loads to the kit's slew and capacitance limits, about
18 loads a cell, before the placement hook lifts the enable's constant. The
later repair has nothing left to do on that net. Release 1.3's bank keeps
the same tree.

The dark vertical stripe of the routed top's picture is the placement
blockage over the 2.1 um channel between two mated banks, which keeps the
channel free of cells. The floorplan document's caption names it.

Lane bank survivor 23 is killed by ``make closed-exit`` at the bank's ports
(``runs/r_mutants_closure.rst``), and the proofs of every release 1.2
survivor were run again there. The view hold figures and the budgets with
less than 5 ps of margin are given again in the budget document for run V7.

Not done
--------

The fetch hold buffers were not brought back to 2,054. The gates' clock
power was not traded against their copies' insertion delay beyond the one
trial layout. The queue's B1 gate was not tried with a fence or another
placement.
