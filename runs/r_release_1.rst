Release 1.0 build, run V1
=========================

Run V1 is the release build of commit ``e16efc0``. A fresh clone was built on
an empty build folder with ``make signoff SIGNOFF_PARTITION_CORES=5
SIGNOFF_TOP_CORES=8``, then ``make handoff``, on a machine with 15 cores. The
release bars (``make release-ild_lane_bank release-ild_queue`` on 3 cores each,
then ``make release-ild_top`` on 6) ran beside it, on the same layouts, as
soon as their inputs existed. Nothing in the clone was uncommitted.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - Layouts of the lane bank and the queue, side by side
     - 19:18
     - 19:24
   * - The top's layout, then the own checks of the routed layouts
     - 19:24
     - 19:49
   * - Sign-off of the queue and of the lane bank, side by side
     - 19:24
     - 19:45 and 20:00
   * - Release bars of the lane bank and the queue
     - 19:24
     - 20:23
   * - Sign-off of the top
     - 20:00
     - 21:05
   * - Release bars of the top
     - 20:23
     - 21:36
   * - ``make ir-top`` and the hand-off views
     - 21:05
     - 21:08

Layouts
-------

Every layout came out byte for byte equal to the signed-off ones: the
netlist, DEF and SPEF of the lane bank (run B13), the queue (run Q9) and the
top (run T4) have the same MD5 sums as before, as runs B14 and a scratch
rebuild of commit ``9f66de3`` had shown. The layouts are built with the port
budgets of those runs (``constraints/LEVEL.layout.sdc``), and the sign-off
times them against the corrected budgets (the record "Layouts on the
corrected port budgets" gives the reason).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
     - Failed
   * - ``ild_lane_bank``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
     - none
   * - ``ild_queue``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS
     - none
   * - ``ild_top``
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF FAIL, 29 passed
     - ``ir`` (open, a ``tool:`` row)

::

   PASS  slack        42 of 42 items passed, 261 s
   PASS  drc          3 of 3 items passed, 3921 s
   PASS  lvs          7 of 7 items passed, 1772 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   OPEN  ir           0 of 2 items passed, 1237 s
           fail drop/VDD: 26.166 % (at most 1.2), 183 mV at u_queue (211.125, 12.403)
           fail drop/VSS: 21.04 % (at most 1.2), 147 mV at u_queue (211.125, 12.147)
   SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane bank
     - Queue
     - Top
   * - Setup at SS, ``func`` (ps)
     - +14.4
     - +14.4
     - +14.6
   * - Hold at FF (ps)
     - +10.1
     - +12.7
     - +10.6
   * - Setup at SS, ``shift`` (ps)
     - +7,230.8
     - +5,749.3
     - +199.3
   * - Static drop (sign-off)
     - 0.29%
     - 0.54%
     - 26.17% (open)
   * - Power at TT, workload (mW)
     - 17.16
     - 107.19 (est.)
     - 187.06 (est.)
   * - Cells synthesized, placed
     - 31,086, 35,518
     - 8,704, 13,611
     - 18,010, 34,174
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The lane bank's setup is 11.5 ps better than in run B13 on the same layout,
because its worst path started on the entry budget, now 730 ps instead of
850 ps. Its hold and every other figure equal run B13's. The queue's figures
equal run Q9's. The record check compared every figure with
``runs/signoff.csv`` and passed at all three levels.

Surviving mutants: lane bank 17 (the Tails field's saturation, visible only
in one STATUS sample), queue 1 and 28, and at the top 19 (the queue's 28), 22 (of the same kind as the bank's 17), 27 and 101. Lane-bank mutant 93 is now
caught by the held-rewrite case, which checks the rewrite timing that the
specification states.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - 4 of 4 sessions pass: setup +7.7 ps (``func``, SS), +180.5 ps
       (``shift``, SS); hold +7.6 ps at FF in both modes, on scan inputs
       into the banks; no parasitic entry summed, 5 shared nets joined
   * - ``make bus-tracks``
     - tables written; worst bus setup +18.4 ps (redirect into the queue),
       worst bus hold +24.3 ps (chunks into ``u_bank3``)
   * - ``make port-timing``
     - 20 sessions, 0 failed
   * - ``make budget-table``
     - fails as listed: the lane bank's ``scan_in`` hold budget is kinder
       than flat timing by 13.0, 4.4, 7.4 and 8.3 ps in ``u_bank0`` to
       ``u_bank3`` (FF, both modes); every other budget is no kinder
   * - ``make views-timing``
     - top on the views against flat: 74 bits differ by more than 10 ps, the
       largest +10.8 ps setup (``u_bank1/in_epoch[1]``, 329.5 against
       318.7) and +11.5 ps hold (``u_bank2/la_seq[5]``)
   * - ``make check-routed``
     - 10 of 10 pass: SLVT 4.4%, 17.0%, 7.8%; channels 9.966 and 2.112 um
   * - ``make check-routed-placed``
     - pass: utilization 61.8% and 55.8% placed
   * - ``make latency-seeds-rtl``, ``make latency-seeds-routed``
     - seeds 1 to 6 each give 14 cycles, on RTL and at the routed ports;
       52 and 53 back-to-back cycles accepted
   * - ``make scan-shift``, ``make scan-shift-routed``
     - every chain of every level passes
   * - ``make xstate-top``
     - 6 of 6 control outputs known after reset
   * - ``make ir-top``
     - passes, on the top sign-off run of 21:05 and the partitions' runs of 19:45 and 20:00, each named with its size and time: 0.706% on VDD and 0.766% on VSS, 1.246% and 1.278% with the queue
   * - ``make handoff``
     - every view of every level written (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, scan chain order, both modes' constraints)

Not run
-------

The mutant proofs with the equivalence checker were not rerun (queue mutant
1 was undecided before). The sign-off's bench ran at seed 1 only, as its
configuration has no seed option; the latency runs covered seeds 1 to 6.
``make release`` was not run as one target: its three runs were started by
hand beside ``make signoff``, with the same commands.
