Release 1.3 build, run V7
=========================

Run V7 is the release build of commit ``746c8ec``. A fresh clone was built on
an empty build folder with ``make signoff``, then ``make release`` and
``make handoff``, one after the other, on a machine with 15 cores. Nothing in
the clone was uncommitted before the build, and ``git status`` showed
nothing changed after it. The DEF of each level has the MD5 sum of the working
layouts B24, Q31 and T32 (``0a80c97bf414``, ``00471aa9a4fb``,
``b13b6b23c4e8``).

What changed since run V6
-------------------------

Release 1.3 gates the clock of every holding register group at its load
enable, with the same ports, function and cycles at the ports as release 1.2
(record Clock gating of release 1.3). The lane bank has 43 gates, the queue 1
and the top 32, each on its level's ungated clock, each copied by layout to
groups of at most 32 registers. The outline is redrawn from the gated bank:
banks of 78.57 um square, a die of 349.92 x 123.12 um. The top's clock report
now judges the partitions' clock pin trims on extracted arrivals at SS and FF,
and the top's routed hold repair puts its buffers beside partition pins.

Verdicts
--------

::

   ild_lane_bank: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top: SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   make signoff took 27 minutes
   make signoff: every sign-off run and check passed

``make release`` ran the release bars of each level on the same layouts::

   ild_lane_bank release: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue release: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top release: SIGNOFF FAIL ild_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   make release took 21 minutes

The top's release run fails on the static drop item alone, which stays open
for the reason in the pending list. ``make handoff`` then wrote the GDS, LEF,
Liberty at three corners, netlist, SPEF, scan chain order and both modes'
constraints of every level.

Every own check of ``make signoff`` passed: flat timing, bus tracks, port
timing, the budget table, views timing, hold causes, the routed and placed
checks (the register file clock trace included), the latency over seeds on
RTL and on the routed netlists, scan shift on RTL and routed netlists, the
four-state check and ``make ir-top``.

Before and after
----------------

.. list-table:: Release 1.2 (run V6) and release 1.3 (run V7)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - V6
     - V7
   * - Power, lane bank: total, clock, sequential, combinational (mW)
     - 13.38, 2.50, 6.62, 4.26
     - 8.16, 1.65, 3.42, 3.09
   * - Power, queue: total, logic, register files (mW)
     - 106.68, 6.96, 99.72
     - 106.64, 6.95, 99.69
   * - Power, top with every partition: total, own cells (mW)
     - 169.27, 9.08
     - 145.61, 6.32
   * - Logic power of the top with every partition (mW)
     - 69.55
     - 45.92 (-34.0%)
   * - Clock gates, lane bank / queue / top
     - 1 / 1 / 4
     - 43 / 1 / 32 (126, 11 and 90 layout copies more)
   * - Flops behind a gate, lane bank / queue / top
     - 3,816 / 359 / 1,184
     - 4,910 / 359 / 3,740
   * - Flops a lane bank
     - 5,269
     - 5,270
   * - Synthesized cells, lane bank / queue / top
     - 24,397 / 9,000 / 18,010
     - 19,976 / 9,259 / 16,737
   * - Placed cells, lane bank / queue / top
     - 27,913 / 12,371 / 25,541
     - 24,139 / 12,583 / 26,884
   * - Placed cells over all instances
     - 149,564
     - 136,023
   * - Layout cells of the lane bank: hold, setup repair, port, clock tree and
       gate copies
     - 956, 1,854, 619, 170
     - 1,862, 1,188, 622, 364
   * - Layout cells of the top: hold, setup repair, port, clock tree and
       gate copies
     - 2,808, 2,892, 1,065, 276
     - 5,150, 3,093, 1,046, 345
   * - Hold buffers at the top by cause: fetch inputs, top to top registers,
       partition pins to top registers, other
     - 2,054, 302, 404, 48
     - 2,670, 902, 1,514, 64
   * - Insertion delay at SS / FF, lane bank (ps)
     - 181.2 / 113.5
     - 169.4 / 105.1
   * - Insertion delay at SS / FF, queue (ps)
     - 129.7 / 78.3
     - 123.3 / 77.5
   * - Top's own registers at SS / FF (ps)
     - 268.8 / 168.3
     - 262.7 / 167.7
   * - Die
     - 370.44 x 128.25 um, 47,509 um2
     - 349.92 x 123.12 um, 43,082 um2
   * - Lane bank and queue outlines (um2)
     - 7,005.7 and 7,095.8
     - 6,173.2 and 7,095.8
   * - Setup at SS, lane bank / queue / top (ps)
     - +21.4 / +21.6 / +30.8
     - +18.6 / +18.6 / +45.3
   * - Hold at FF, lane bank / queue / top (ps)
     - +9.0 / +11.5 / +10.3
     - +9.0 / +11.0 / +6.7
   * - Flat timing, func setup at SS / hold at FF (ps)
     - +21.3 / +10.3
     - +14.7 / +9.4
   * - SLVT, lane bank / queue / top
     - 2.9% / 15.3% / 5.7%
     - 5.9% / 18.1% / 5.6%
   * - Static drop, partitions (sign-off)
     - 0.28% / 0.54%
     - 0.25% / 0.54%
   * - Static drop of the top, own check, VDD / VSS
     - 0.471% / 0.568%
     - 0.402% / 0.527%
   * - Mutants caught, lane bank / queue / top (all, control)
     - 29 and 20 / 28 and 20 / 28 and 19
     - 29 and 19 / 28 and 20 / 27 and 19
   * - ``make signoff`` / ``make release``
     - 27 / 19 minutes
     - 27 / 21 minutes

The lane bank's insertion delay is taken from the sign-off's mean clock
arrival, and the top's from its own registers' mean. The top's power falls
by the four banks' 20.9 mW and its own 2.8 mW. The queue's logic power hardly
moves, because its B1 gate was taken out (record Clock gating of release 1.3).

Times
-----

.. list-table:: Run V7
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - Layouts of the lane bank and the queue, side by side
     - 23:35
     - 23:37
   * - The top's layout, then the own checks of the routed layouts, beside
       the partitions' sign-off runs
     - 23:37
     - 23:47
   * - The top's sign-off run
     - 23:47
     - 00:02
   * - ``make ir-top`` and ``make handoff``
     - 00:02
     - 00:03
   * - ``make release``
     - 00:03
     - 00:25
   * - ``make handoff`` again
     - 00:25
     - 00:25

Not met and not run
-------------------

The fetch inputs take 2,670 hold buffers against release 1.2's 2,054, which
review row G2 asks not to exceed. The top's release bars fail on the static
drop item alone, as in release 1.2. The equivalence proofs of the new
survivors are in ``runs/r_mutants_closure.rst``.

The continuous integration of the release commit itself fails two of the
project's own steps, which ``make signoff`` does not run. ``equiv-placed``
gave no verdict on the placed lane bank, because the equivalence checker pairs
one gate latch of each side and layout had copied the gates; the check now
joins each copy to its original after tracing its clock, enable and test
enable to the original's nets (commit ``c79a32d``), and proves the placed
bank equal in 9 s. ``top-shadow-case`` applied a patch written against the
ungated read register of the core-side APB block; it is now written against
the gated one. Neither change touches the RTL, the flow or a layout.
A CI run of commit ``24491ae`` from a clean clone, with an empty home folder,
gave 31 passed and 0 failed in 316 s.
