Release 1.2 build, runs V5 and V6
=================================

Run V6 is the release build of commit ``e2cd159``. A fresh clone was built on
an empty build folder with ``make signoff``, then ``make release`` and
``make handoff``, one after the other, on a machine with 15 cores. Nothing in
the clone was uncommitted before the build, and ``git status`` showed
nothing changed after it.

What changed since run V4
-------------------------

Release 1.2 recovers area from release 1.1 with the same ports, function and
cycles at the ports (record Area recovery). The lane bank stores each lane's
end code in place of the mark table and forms the marks when the entry is
known, with a tail queue of 8 and a rewrite queue of 7 entries, the bounds
that the specification proves. The top's repair on its global routes no
longer buffers against crosstalk, every clock tree is built of SLVT buffers
(runs C1 and C2), the banks' clock pins are trimmed after the top's balance on
the global routes (run C5), the queue's input hold budgets follow the
earliest arrivals that the top delivers (runs Q21 and Q22), and three queue
budgets follow the release 1.2 top. The outline is redrawn from the smaller
bank: banks of 83.70 um square, a die of 370.44 x 128.25 um.

Run V5
------

Run V5 built commit ``966f231`` the same way. Its layouts are byte for byte
those of runs B21, Q27 and T27, the lane bank and the queue gave SIGNOFF PASS
(28 and 29 items), and every own check passed but ``make ir-top``. The top's sign-off
failed its record check, because ``runs/signoff.csv`` held the top's power of
a partial run, in which the lane banks had no sign-off run of their own on the
same GDS and so added only their views' power::

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 169.27, recorded as 115.76 (within 2.32)
   SIGNOFF FAIL ild_top (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults

``make ir-top`` failed as well, because it still expected the 39 M9 straps of
release 1.1's die, where the release 1.2 die carries 34::

   FAIL: VSS has 34 pin shapes, and 39 were expected

Commit ``e2cd159`` records the full run's power and expects 34 straps, and
run V5's ``make release`` was stopped. ``make ir-top`` with 34 straps on run
V5's build gave the figures that the pending list and the README now give.

Times
-----

.. list-table:: Run V6
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - Layouts of the lane bank and the queue, side by side
     - 17:39
     - 17:41
   * - The top's layout, then the own checks of the routed layouts
     - 17:41
     - 17:49
   * - Sign-off of the queue and of the lane bank, side by side
     - 17:41
     - 17:48 and 17:51
   * - Sign-off of the top
     - 17:51
     - 18:06
   * - ``make ir-top`` and the hand-off views
     - 18:06
     - 18:07
   * - ``make release``, the three levels side by side
     - 18:07
     - 18:27
   * - ``make handoff``
     - 18:27
     - 18:27

``make signoff`` took 27 minutes and ``make release`` 19 minutes,
against 64 and 52 minutes for release 1.1 (run V4). Run V5 had taken 31
minutes for ``make signoff``.

Layouts
-------

The netlist, DEF and SPEF of every level have the same MD5 sums in run V6 as
runs B21 (lane bank), Q27 (queue) and T27 (top), built in a working tree
before the release commit. There the queue and the top of run C5 were built a
second time, from their own stages, with the same sums:

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.def``
     - ``6_final.v``
     - ``6_final.spef``
   * - ``ild_lane_bank``
     - ``79a7dfe7bf41``
     - ``43df73024b47``
     - ``4ed1291b70c7``
   * - ``ild_queue``
     - ``58586b0bde9e``
     - ``07444a23df09``
     - ``eafc4f65a8b9``
   * - ``ild_top``
     - ``8a9f97acbb68``
     - ``8b9587ee40f5``
     - ``60ed9c188888``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``make release``
     - Failed
   * - ``ild_lane_bank``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - none
   * - ``ild_queue``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - none
   * - ``ild_top``
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF FAIL, 29 passed, failed ``ir``
     - ``ir`` (open, a ``tool:`` row)

``make signoff`` ended with "every sign-off run and check passed". The
top's sign-off, excerpt::

   PASS  slack        42 of 42 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  drc          3 of 3 items passed, 888 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 25.014 % (at most 1.2), 175 mV at u_queue (185.205, 12.403)
           fail drop/VSS: 16.489 % (at most 1.2), 115 mV at u_queue (185.205, 12.147)
   SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

``make ir-top`` on the same run::

   PASS top drop/VDD: 3.29 mV, 0.471 % of 0.7 V (at most 1.2 %) at output949 (166.0770, 26.1900)
   PASS top and partition drop/VDD: 0.471 + 0.540 = 1.010 % (at most 2.0 %)
   PASS top drop/VSS: 3.98 mV, 0.568 % of 0.7 V (at most 1.2 %) at output949 (166.0770, 26.4600)
   PASS top and partition drop/VSS: 0.568 + 0.512 = 1.080 % (at most 2.0 %)

The top's mutant draw catches 28 of 30 and 19 of 20 control mutants. Its
survivors 20, 27 and 102 are of the kinds of release 1.1's 19, 27 and 101
(record Mutant survivors). The lane bank's draw catches 29 of 30 and 20 of
20. Its survivor 23 is new: it reads an open lane of the upper half into the
exit of a chain that crosses into that half in ``ild_exit_map``. A chunk
without look-ahead whose chain from the entry ends exactly at byte 15, beside
an open lane of the same half, would catch it at the ports, because the exit
must then be closed at 0 and the successor must not wait for the carry
decoder. The queue's survivors are 1 and 28, as in release 1.1. The DRC deck
ran on 99 of the top's 494 windows.

Before and after
----------------

Release 1.1 is run V4. The cell counts by cause come from ``make
cell-breakdown`` on each build (``runs/cell_breakdown_v11.rst`` and
``runs/cell_breakdown_v12.rst``), the timing, power, drop and areas from the
sign-off runs, and the flat timing from ``make flat-timing``.

.. list-table:: Cells over all instances, by cause
   :header-rows: 1

   * - Cells
     - V4
     - V6
   * - Synthesized
     - 150,263
     - 124,598
   * - Removed by the flow
     - -1,191
     - -1,697
   * - Port buffers
     - 4,659
     - 4,724
   * - Clock tree and the flow's clock cells
     - 1,247
     - 1,069
   * - Hold buffers
     - 16,238
     - 7,789
   * - Setup repair, buffers and rebuilt logic
     - 12,159
     - 11,096
   * - Repeaters of long wires
     - 339
     - 159
   * - Slew, capacitance and fanout repair
     - 6,554
     - 98
   * - Scan enable tree
     - 2,356
     - 1,538
   * - Tie cells
     - 190
     - 190
   * - Placed
     - 192,814
     - 149,564

.. list-table:: Each level
   :header-rows: 1

   * - Figure
     - Lane bank, V4
     - Lane bank, V6
     - Queue, V4
     - Queue, V6
     - Top, V4
     - Top, V6
   * - Cells synthesized
     - 30,936
     - 24,397
     - 8,509
     - 9,000
     - 18,010
     - 18,010
   * - Cells placed
     - 36,047
     - 27,913
     - 13,444
     - 12,371
     - 35,182
     - 25,541
   * - Flops
     - 7,524
     - 5,269
     - 1,801
     - 1,801
     - 3,906
     - 3,906
   * - Hold buffers
     - 1,890
     - 956
     - 2,832
     - 1,157
     - 5,846
     - 2,808
   * - Outline (um2)
     - 9,343.2
     - 7,005.7
     - 7,095.8
     - 7,095.8
     - 59,630.2
     - 47,508.9
   * - Setup at SS, ``func`` (ps)
     - +16.2
     - +21.4
     - +16.0
     - +21.6
     - +15.7
     - +30.8
   * - Hold at FF (ps)
     - +10.5
     - +9.0
     - +12.8
     - +11.5
     - +11.2
     - +10.3
   * - Power at TT, workload (mW)
     - 17.00
     - 13.38
     - 107.16 (est.)
     - 106.68 (est.)
     - 186.53 (est.)
     - 169.27 (est.)
   * - SLVT share
     - 2.3%
     - 2.9%
     - 5.9%
     - 15.3%
     - 9.8%
     - 5.7%
   * - Static drop (sign-off)
     - 0.29%
     - 0.27%
     - 0.54%
     - 0.54%
     - 26.16% (open)
     - 25.01% (open)

The top's power counts its own cells, four lane banks and the queue, as its
sign-off run adds them. It falls with the banks' power and with the 9,641
fewer cells at the top. The queue's SLVT share rose with its SLVT clock tree.

.. list-table:: Hold buffers of the top by cause (``make hold-causes``)
   :header-rows: 1

   * - Cause
     - V4
     - V6
   * - Top inputs, fetch
     - 4,639
     - 2,054
   * - Top inputs, redirect and ``scan_in``
     - 19
     - 8
   * - Partition pins into top registers and to top outputs
     - 444
     - 442
   * - Top registers into partition pins
     - 0
     - 2
   * - Top register to top register
     - 744
     - 302
   * - Total
     - 5,846
     - 2,808

Two rebuilds with the same inputs give the same count, because every layout
repeats byte for byte at its recorded thread count: run C5 was built twice,
the main working build once more, and run V6 from a fresh clone, and all four
hold 2,808. Release 1.1 saw the count move by up to a third between rebuilds
on equivalent but not equal partitions (runs T15 to T22).

.. list-table:: Flat timing of both levels, extracted (ps)
   :header-rows: 1

   * - Mode and figure
     - V4
     - V6
   * - ``func`` setup at SS
     - +9.7
     - +21.3
   * - ``func`` hold at FF
     - +11.0
     - +10.3
   * - ``shift`` setup at SS
     - +180.7
     - +179.1
   * - ``shift`` hold at FF
     - +11.0
     - +10.3

Gain of each lever
------------------

Each gain is measured in its own run against the one before (record Area
recovery), so the gains overlap where two levers act on the same cells.

.. list-table::
   :header-rows: 1

   * - Lever
     - Run
     - Measured gain
   * - End codes in place of mark tables, rewrite store of 23 bits and 7
       entries
     - S3, B21
     - lane bank 6,539 cells synthesized and 8,134 placed, 2,255 flops,
       over all four banks 32,536 placed
   * - Repair without crosstalk cures at the top
     - T25
     - top 7,080 placed, on release 1.1's partitions
   * - Queue input hold budgets from the earliest arrivals
     - Q21, Q22
     - queue 943 placed in run Q22 (1,680 hold buffers fewer in run Q21)
   * - SLVT clock trees and bank trims
     - C1, C2, C5
     - top hold buffers 5,846 to 3,399 (C2) and 2,808 (C5)
   * - Outline from the smaller bank
     - B21
     - die 12,121 um2 (20.3%), each bank 2,337.5 um2
   * - Early clock of the fetch capture registers
     - not taken
     - none; the reference moves with the registers, and the chunk hold
       budgets leave about 6 ps
   * - Copied pipeline fields
     - not taken
     - none; each cost more logic than its flops

What failed or went unchecked
-----------------------------

* The top's static drop item stays open, as in release 1.1, and the top's
  release bars fail on it alone. The project's own check ``make ir-top`` stands
  in (section Verdicts).
* The tail queue's own bound is not proved below 8. The directed cases of
  ``make tail-bound`` reach 8 outstanding and 7 rewrites, and no run has held
  more than 3 tails at once.
* The fetch capture registers are not clocked early (review row A1), and the
  fetch inputs keep about two hold buffers each.
* The lane bank's scan enable tree holds 287 cells that the repair builds
  while the enable is free. Their cause was not traced further.
* The queue synthesizes to 9,000 cells against 8,509 in release 1.1, on the
  same RTL. The rise came with the budgets of run C5, whose redirect budget of
  720 ps leaves the queue's own logic 10 ps less, and was not traced within
  synthesis. Its placed count still falls by 1,073.
* The hold figures of the partitions' timing views in the budget document are
  run V4's; ``make view-hold-*`` was not run on the release 1.2 views.
* The equivalence proofs of the surviving mutants were not run again. The
  lane bank's new survivor 23 (the exit map's open-chain join) is listed with
  the case at the ports that would catch it (README, Known weaknesses).
* The DRC deck samples windows of each die, as in release 1.1.
