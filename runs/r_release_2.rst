Release 1.1 build, run V2
=========================

Run V2 was the first release build of release 1.1, of commit ``8c1b68a``. It failed ``make budget-table``, and release 1.1
is now the build of runs V3 and V4 (record Release 1.1 build, runs V3 and V4).
A fresh clone was built on an empty build folder with ``make signoff``, then
``make release`` and ``make handoff``, one after the other, on a machine with
15 cores. Nothing in the clone was uncommitted before the build, and
``git status`` showed nothing changed after it.

What changed since release 1.0
------------------------------

Every partition is synthesized, placed, routed, signed off and handed off
with one set of port budgets, ``constraints/LEVEL.func.sdc`` (and
``LEVEL.shift.sdc`` for the shift mode). The budgets were corrected against
flat timing of a rebuilt top and given margins (runs B17, B18 and B19): the
lane bank's ``scan_in`` hold budget is -55 ps, its reset 400 ps, its
look-ahead controls 560 ps and its ``scan_out`` 320 ps and -20 ps; the
queue's ``redirect_valid`` 710 ps, ``dec_ready`` 650 ps and -20 ps, and its
``scan_in`` hold budget -10 ps. The queue moves the hold padding that repair
puts across another register file above the pin's own file (runs Q13 to
Q15) and sizes up the buffers that drive a byte mask (run Q17). The top's
clock tree is balanced again on its global routes, its constraints are read
again there and timing is repaired there, and its last hold misses are
repaired on the routed layout (runs T6 to T15).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - Layouts of the lane bank and the queue, side by side
     - 01:30
     - 01:34
   * - The top's layout, then the own checks of the routed layouts
     - 01:34
     - 01:51
   * - Sign-off of the queue and of the lane bank, side by side
     - 01:34
     - 01:47 and 02:00
   * - Sign-off of the top
     - 02:00
     - 02:46
   * - ``make ir-top`` and the hand-off views
     - 02:46
     - 02:48
   * - ``make release``, the three levels side by side
     - 02:48
     - 03:43
   * - ``make handoff``
     - 03:43
     - 03:43

``make signoff`` took 77 minutes and ``make release`` 55 minutes.

Layouts
-------

The netlist, DEF and SPEF of every level have the same MD5 sums as runs B19
(lane bank), Q17 (queue) and T15 (top), built in the working tree before
the release commit:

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
     - ``2ae2545e1d1d``
     - ``aa39802f0e8b``
     - ``8649aadcc559``
   * - ``ild_top``
     - ``69494dcadcfc``
     - ``0bc5fb04286b``
     - ``594d8119f8b7``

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

``make signoff`` ended with ``failed: partitions-or-checks``, because
``make budget-table`` failed as listed below, and ``make release`` failed
because the top's release run did. The top's sign-off, excerpt::

   PASS  slack        42 of 42 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 2738 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   OPEN  ir           0 of 2 items passed, 562 s
           fail drop/VDD: 26.127 % (at most 1.2), 183 mV at u_queue (211.125, 12.403)
           fail drop/VSS: 21.008 % (at most 1.2), 147 mV at u_queue (211.125, 12.147)
   SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane bank
     - Queue
     - Top
   * - Setup at SS, ``func`` (ps), V2 (V1)
     - +16.2 (+14.4)
     - +22.3 (+14.4)
     - +51.5 (+14.6)
   * - Hold at FF (ps), V2 (V1)
     - +10.5 (+10.1)
     - +11.6 (+12.7)
     - +11.6 (+10.6)
   * - Setup at SS, ``shift`` (ps)
     - +7,220.1
     - +5,735.2
     - +184.3
   * - Static drop (sign-off)
     - 0.29%
     - 0.54%
     - 26.13% (open)
   * - Power at TT, workload (mW)
     - 17.00
     - 107.03 (est.)
     - 186.16 (est.)
   * - Cells synthesized, placed
     - 30,936, 36,047
     - 8,509, 13,312
     - 18,010, 33,974
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The record check compared every figure with ``runs/signoff.csv`` and passed
at all three levels. The top's power there was written as its own power
(11.15 mW, a sign-off run of the top alone) plus four banks' and the queue's,
as the full run counts it. The surviving mutants are those of release 1.0:
lane bank 17, queue 1 and 28, and at the top 19, 22, 27 and 101.

Hold buffers of the top
-----------------------

``make hold-causes`` in run V2, against run T6 (the flow of release 1.0 on
the new partitions) and run T4 (release 1.0):

.. list-table::
   :header-rows: 1

   * - Cause
     - T4
     - T6
     - V2
   * - Top inputs, fetch
     - 3,310
     - 4,934
     - 3,725
   * - Top inputs, redirect, ``scan_in``, ``dec_ready`` and APB
     - 95
     - 55
     - 9
   * - Partition pins into top registers and to top outputs
     - 21
     - 238
     - 19
   * - Top register to top register
     - 1,074
     - 1,115
     - 695
   * - Total
     - 4,500
     - 6,342
     - 4,448

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - 4 of 4 sessions pass: setup +9.7 ps (``func``, SS, inside
       ``u_bank0``), +170.6 ps (``shift``, SS); hold +11.0 ps at FF in both
       modes (scan input inside ``u_bank3``)
   * - ``make bus-tracks``
     - tables written
   * - ``make port-timing``
     - 20 sessions, 0 failed
   * - ``make budget-table``
     - fails as listed: the queue's ``dec_ready`` and ``scan_in`` hold
       budgets are kinder than flat timing at SS by 11.9 and 9.2 ps in both
       modes, and its ``scan_out`` setup budget by 26.9 ps in the ``func``
       mode; every budget of the lane bank, its ``scan_in`` hold budget
       included, keeps a margin of 0 ps or more at every instance
   * - ``make views-timing``
     - passes: no bit reads more slack on the views than the margins of the
       integration notes allow; 146 bits differ by more than 10 ps
   * - ``make hold-causes``
     - 4,448 hold buffers, 3,725 of them on the fetch inputs
   * - ``make check-routed``
     - passes: SLVT 2.3%, 16.2%, 9.3%; channels 9.966 and 2.112 um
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
     - passes, on the top's sign-off run of this build: 0.758% on VDD and
       0.733% on VSS, 1.298% and 1.245% with the queue
   * - ``make handoff``
     - every view of every level written, in ``make signoff`` and again
       after ``make release``

Not run
-------

The mutant proofs with the equivalence checker were not rerun (queue mutant
1 was undecided before). The sign-off's bench ran at seed 1 only, as its
configuration has no seed option; the latency runs covered seeds 1 to 6.
