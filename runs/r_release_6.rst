Release 1.4 build, run V8
=========================

Run V8 is the release build of commit ``d5f2c55``. A fresh clone was built on
an empty build folder with ``make signoff``, then ``make release`` and
``make handoff``, one after the other, on a machine with 15 cores. Nothing in
the clone was uncommitted before the build, and ``git status`` showed
nothing changed after it. The DEF of each level has the MD5 sum of the working
layouts B33, Q35 and T39 (``a1bc6e1b9d6c``, ``d9bd7fb33cc8``,
``f4b180430bf0``). A CI run of the same commit from a clean clone, with an
empty home folder, gave 35 passed and 0 failed in 416 s before the tag.

What changed since run V7
-------------------------

The RTL is that of release 1.3 (``git diff 746c8ec -- rtl`` is empty). The
layout flow stitches the scan chains again after the clock tree by clock
leaf, lets hold repair take the kit's delay cells at every level, repairs the
global routes of the lane bank and the queue in their hooks, uses the hold
margins derived in run M1 (lane bank 12 ps, queue 16 ps, top 12 ps and 7 ps in
its routed repair), trims a bank's clock pin on the top's global routes only
20 ps before the top's mean, and ends no chain on a synchronizer's first
stage (record Hold recovery of release 1.4).

Verdicts
--------

::

   ild_lane_bank: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top: SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   make signoff took 30 minutes
   make signoff: every sign-off run and check passed

``make release`` ran the release bars of each level on the same layouts::

   ild_lane_bank release: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue release: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top release: SIGNOFF FAIL ild_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   make release took 18 minutes

The top's release run fails on the static drop item alone, which stays open
for the reason in the pending list. ``make handoff`` then wrote the GDS, LEF,
Liberty at three corners, netlist, SPEF, scan chain order of the clock tree
stage and both modes' constraints of every level.

Every own check of ``make signoff`` passed: flat timing, bus tracks, port
timing, the budget table, views timing, hold causes, the routed and placed
checks (the chains of the clock tree stage and the register file clock trace
included), the latency over seeds on RTL and on the routed netlists, scan
shift on the placed and routed netlists, the four-state check and
``make ir-top``.

Before and after
----------------

.. list-table:: Release 1.3 (run V7) and release 1.4 (run V8)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - V7
     - V8
   * - Hold buffers, lane bank: scan shift, input port, register, total
     - 1,003, 808, 51, 1,862
     - 86, 631, 25, 742
   * - Hold buffers, queue: scan shift, input port, register, total
     - 63, 1,002, 19, 1,084
     - 24, 899, 20, 943
   * - Hold buffers, top: scan shift, fetch inputs, partition pins,
       register, total
     - 884, 2,670, 1,516, 80, 5,150
     - 96, 1,973, 436, 104, 2,609
   * - Hold buffers over all instances
     - 13,682
     - 6,520
   * - Synthesized cells, lane bank / queue / top
     - 19,976 / 9,259 / 16,737
     - 19,976 / 9,259 / 16,737
   * - Placed cells, lane bank / queue / top
     - 24,139 / 12,583 / 26,884
     - 22,849 / 12,530 / 24,130
   * - Placed cells over all instances
     - 136,023
     - 128,056 (at most 130,057 asked)
   * - Hold margin of the flow, lane bank / queue / top
     - 12 / 12 / 12 ps
     - 12 / 16 / 12 ps, 7 ps in the top's routed repair (run M1)
   * - Scan chains, longest in lane bank / queue / top (flops)
     - 264 / 226 / 351
     - 264 / 226 / 351, stitched again by leaf
   * - Clock skew at SS (sign-off), lane bank / queue / top (ps)
     - 23.2 / 20.9 / 35.7
     - 22.9 / 24.0 / 30.3
   * - Spread of flop clock arrivals, derated, at SS / FF (``make
       clock-skew``), lane bank / queue (ps)
     - 27.8 / 22.1 and 19.4 / 21.5
     - 27.3 / 21.0 and 24.3 / 24.6
   * - Insertion delay at SS / FF, lane bank (ps)
     - 169.4 / 105.1
     - 169.5 / 105.2
   * - Insertion delay at SS / FF, queue (ps)
     - 123.3 / 77.5
     - 124.1 / 78.4
   * - Top's own registers at SS / FF (ps)
     - 262.7 / 167.7
     - 269.3 / 169.3
   * - Setup at SS, lane bank / queue / top (ps)
     - +18.6 / +18.6 / +45.3
     - +12.0 / +18.9 / +49.0
   * - Hold at FF, lane bank / queue / top (ps)
     - +9.0 / +11.0 / +6.7
     - +11.5 / +12.7 / +12.4
   * - Flat timing, ``func`` setup at SS / hold at FF (ps)
     - +14.7 / +9.4
     - +19.9 / +11.4
   * - Flat timing, ``shift`` setup at SS / hold at FF (ps)
     - +225.5 / +9.4
     - +193.0 / +11.4
   * - Least margin of the budget table (ps)
     - +5.6 (registered outputs, hold)
     - +3.9 (registered outputs, hold)
   * - Power, lane bank: total, clock, sequential, combinational (mW)
     - 8.16, 1.65, 3.42, 3.09
     - 8.10, 1.66, 3.48, 2.96
   * - Power, queue: total, logic (mW)
     - 106.64, 6.95
     - 106.64, 6.94
   * - Power, top with every partition: total, own cells (mW)
     - 145.61, 6.32
     - 144.66, 5.64
   * - Logic power of the top with every partition (mW)
     - 45.92
     - 44.97
   * - Die, lane bank and queue outlines (um2)
     - 43,082, 6,173.2 and 7,095.8
     - 43,082, 6,173.2 and 7,095.8
   * - Utilization, lane bank placed / routed, queue placed
     - 62.6% / 65.8%, 56.0%
     - 62.6% / 63.6%, 56.0%
   * - SLVT, lane bank / queue / top
     - 5.9% / 18.1% / 5.6%
     - 5.8% / 18.2% / 6.5%
   * - Static drop, partitions (sign-off)
     - 0.25% / 0.54%
     - 0.24% / 0.54%
   * - Static drop of the top, own check, VDD / VSS, and with the queue
     - 0.402% / 0.527%, 0.941% / 1.063%
     - 0.427% / 0.533%, 0.967% / 1.071%
   * - Static drop of the top, sign-off, VDD / VSS
     - 23.446% / 14.029%
     - 23.444% / 14.029%
   * - Mutants caught, lane bank / queue / top (all, control)
     - 29 and 19 / 28 and 20 / 27 and 19
     - 29 and 19 / 28 and 20 / 27 and 19
   * - ``make signoff`` / ``make release``
     - 27 / 21 minutes
     - 30 / 18 minutes

The hold margins are derived in the record Hold margin of each level. The
lane bank's figures of V7 by cause are those of run H1 on V7's layouts. The
top's own cells draw 0.68 mW less than in V7, with 2,541 fewer hold buffers.

Times
-----

.. list-table:: Run V8
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - Layouts of the lane bank and the queue, side by side
     - 04:39
     - 04:42
   * - The top's layout, then the own checks of the routed layouts, beside
       the partitions' sign-off runs
     - 04:42
     - 04:54
   * - The top's sign-off run
     - 04:54
     - 05:09
   * - ``make ir-top`` and ``make handoff``
     - 05:09
     - 05:10
   * - ``make release``
     - 05:10
     - 05:29
   * - ``make handoff`` again
     - 05:29
     - 05:29

Not met and not run
-------------------

The partitions' clock skew at SS stays above release 1.2's (8.5 ps in the
lane bank, 19.1 ps in the queue), and their insertion delay at SS and FF is
0.1 ps (lane bank) and 0.8 to 0.9 ps (queue) above release 1.3's. The top's
release bars fail on the static drop item alone, as in release 1.3. The
fetch capture registers were not clocked earlier (review row H3), since the
delay cells brought the fetch inputs under their target. The shadow
comparison against release 1.2 was not run again, because the RTL is
unchanged since release 1.3, whose comparison passed. The proofs of top 28
and queue 1 stayed undecided after 1,800 s each (record Mutant survivors:
cases, proofs and what stays open).
