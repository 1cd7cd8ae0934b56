Release 1.1 build, runs V3 and V4
=================================

Run V4 is the release build of commit ``7d95adb``. A fresh clone was built on
an empty build folder with ``make signoff``, then ``make release`` and
``make handoff``, one after the other, on a machine with 15 cores. Nothing in
the clone was uncommitted before the build, and ``git status`` showed
nothing changed after it.

What changed since run V2
-------------------------

Run V2, the first build of release 1.1 (commit ``8c1b68a``), failed
``make budget-table`` on three queue budgets. Since then the queue's
``scan_out`` setup budget in ``func`` mode is 380 ps, the queue sizes up the
byte mask buffers that its repair on the global routes adds (run Q20), and
the top is repaired from its global route on against views that stand at the
partitions' budgets (runs T18 to T22, record Top repaired against the
budgets). The lane bank is the layout of run B19, unchanged.

Run V3 built commit ``d5ed176`` the same way. Its layouts are byte for byte
those of runs B19, Q20 and T22, the lane bank and the queue gave SIGNOFF
PASS, and every own check passed, but the top's sign-off failed its record
check, because ``runs/signoff.csv`` still held run V2's setup slack::

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.015705, recorded as 0.051541 (within 0.0222)
   SIGNOFF FAIL ild_top (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The repair against the budgets lowers the top's setup slack to what the
budgets leave (+15.7 ps on ``redirect_valid[0]`` into the queue, whose top
pin has the specification's 600 ps input budget). Commit ``7d95adb`` records
the figures of run V3's reports for all three levels, and run V3's
``make release`` was stopped.

Times
-----

.. list-table:: Run V4
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - Layouts of the lane bank and the queue, side by side
     - 08:16
     - 08:20
   * - The top's layout, then the own checks of the routed layouts
     - 08:20
     - 08:36
   * - Sign-off of the queue and of the lane bank, side by side
     - 08:20
     - 08:34 and 08:43
   * - Sign-off of the top
     - 08:43
     - 09:20
   * - ``make ir-top`` and the hand-off views
     - 09:20
     - 09:21
   * - ``make release``, the three levels side by side
     - 09:21
     - 10:14
   * - ``make handoff``
     - 10:14
     - 10:14

``make signoff`` took 64 minutes and ``make release`` 52 minutes. Run V3 took
72 minutes for ``make signoff``. A first run V4 of the same commit, started
the same way, was lost with its machine during ``make release``; its
``make signoff`` had taken 65 minutes and given the same verdicts and
figures. The times above are those of the complete run.

Layouts
-------

The netlist, DEF and SPEF of every level have the same MD5 sums in runs V3
and V4 as runs B19 (lane bank), Q20 (queue) and T22 (top), built in a
working tree before the release commits:

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.def``
     - ``6_final.v``
     - ``6_final.spef``
   * - ``ild_lane_bank``
     - ``35cced6e90d2``
     - ``7f3c17ff5dc9``
     - ``afc47f970d52``
   * - ``ild_queue``
     - ``b898428fcd4e``
     - ``8108e5696077``
     - ``59277bfdfa0c``
   * - ``ild_top``
     - ``7c83afb6a4a1``
     - ``a30b2560de13``
     - ``68ca79582ab2``

The lane bank's sums equal those of run V2.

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

   PASS  slack        42 of 42 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   OPEN  ir           0 of 2 items passed, 766 s
           fail drop/VDD: 26.16 % (at most 1.2), 183 mV at u_queue (211.125, 12.403)
           fail drop/VSS: 21.035 % (at most 1.2), 147 mV at u_queue (211.125, 12.147)
   SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane bank
     - Queue
     - Top
   * - Setup at SS, ``func`` (ps), V4 (V2)
     - +16.2 (+16.2)
     - +16.0 (+22.3)
     - +15.7 (+51.5)
   * - Hold at FF (ps), V4 (V2)
     - +10.5 (+10.5)
     - +12.8 (+11.6)
     - +11.2 (+11.6)
   * - Setup at SS, ``shift`` (ps)
     - +7,220.1
     - +5,746.5
     - +202.3
   * - Static drop (sign-off)
     - 0.29%
     - 0.54%
     - 26.16% (open)
   * - Power at TT, workload (mW)
     - 17.00
     - 107.16 (est.)
     - 186.53 (est.)
   * - Cells synthesized, placed
     - 30,936, 36,047
     - 8,509, 13,444
     - 18,010, 35,182
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The surviving mutants are those of release 1.0: lane bank 17, queue 1 and
28, and at the top 19, 22, 27 and 101. The top's static drop item was tried
again with sign-off 1.6d and reads as before: each partition's power is put
on one node at its instance's centre (26.160% on VDD, 21.035% on VSS at
``u_queue``). The DRC deck of sign-off 1.6d ran on 129 of the top's 645
windows, against 36 before.

Hold buffers of the top
-----------------------

``make hold-causes`` in run V4, against runs V2 (T15) and T6:

.. list-table::
   :header-rows: 1

   * - Cause
     - T6
     - V2
     - V4
   * - Top inputs, fetch
     - 4,934
     - 3,725
     - 4,639
   * - Top inputs, redirect, ``scan_in``, ``dec_ready`` and APB
     - 55
     - 9
     - 19
   * - Partition pins into top registers and to top outputs
     - 238
     - 19
     - 444
   * - Top registers into partition pins
     - 0
     - 0
     - 0
   * - Top register to top register
     - 1,115
     - 695
     - 744
   * - Total
     - 6,342
     - 4,448
     - 5,846

The rise against run V2 is traced in the record Top repaired against the
budgets, section Hold buffers: about 300 buffers come from the repair
against the budgets, and the rest came with the top's placement and tree on
the rebuilt queue.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - 4 of 4 sessions pass: setup +9.7 ps (``func``, SS, inside the lane
       banks), +180.7 ps (``shift``, SS); hold +11.0 ps at FF in both modes
   * - ``make bus-tracks``
     - tables written
   * - ``make port-timing``
     - 20 sessions, 0 failed
   * - ``make budget-table``
     - passes: every budget of both partitions keeps a margin of 0 ps or
       more at every instance, in both modes, at SS and FF; the least are the
       queue's ``redirect_valid`` setup (+5.4 ps), its decode window's hold
       (+9.3 ps) and the lane bank's ``scan_out`` hold (+11.0 ps)
   * - ``make views-timing``
     - passes: no bit reads more slack on the views than the margins of the
       integration notes allow; 124 bits differ by more than 10 ps
   * - ``make hold-causes``
     - 5,846 hold buffers, 4,639 of them on the fetch inputs
   * - ``make check-routed``
     - passes: SLVT 2.3%, 5.9%, 9.8%; channels 9.966 and 2.112 um
   * - ``make check-routed-placed``
     - passes: utilization 61.6% and 55.9% placed
   * - ``make latency-seeds-rtl``, ``make latency-seeds-routed``
     - seeds 1 to 6 each give 14 cycles, on RTL and at the routed ports;
       52 and 53 back-to-back cycles accepted
   * - ``make scan-shift``, ``make scan-shift-routed``
     - every chain of every level passes; longest 377, 226 and 351 flops
   * - ``make xstate-top``
     - 6 of 6 control outputs known after reset
   * - ``make ir-top``
     - passes, on the top's sign-off run of this build: 0.712% on VDD and
       0.852% on VSS, 1.252% and 1.364% with the queue
   * - ``make handoff``
     - every view of every level written, in ``make signoff`` and again
       after ``make release``

Not run
-------

The mutant proofs with the equivalence checker were not rerun (queue mutant
1 was undecided before). The sign-off's bench ran at seed 1 only, as its
configuration has no seed option; the latency runs covered seeds 1 to 6.
Run V3's release bars were not run.
