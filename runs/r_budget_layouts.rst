Layouts on the corrected port budgets, runs B15, B16, Q10 to Q12 and T5
=======================================================================

Flat timing of the routed top showed that several partition port budgets
were kinder than the assembled design: the lane bank's sequence and epoch
inputs had 300 ps where the outer banks' bits arrive up to 555 ps after the
clock reference, and the queue's redirect offset had 700 ps against 833 ps
(the budget document gives every group). The budgets were corrected, and
these runs rebuilt the partitions and the top on them, in scratch trees from
fresh clones, to see whether the layouts close. Runs Q10 and Q11 also carried
the change of the queue's spare macro bits (review row R21).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change from the signed-off layout
     - Global route, tracks over the reserve
     - Detailed route, violations
     - Setup (ps)
     - Hold (ps)
   * - B15
     - ild_lane_bank
     - corrected budgets, entry offsets still at 850 ps
     - 10
     - 0
     - -1.0
     - +7.2
   * - B16
     - ild_lane_bank
     - corrected budgets, entry offsets at 730 ps
     - 3
     - 0
     - +16.0
     - +9.1
   * - Q10
     - ild_queue
     - spare bits written as 0, first budgets
     - 154
     - 0
     - +14.1
     - +6.7
   * - Q11
     - ild_queue
     - spare bits written as 0, corrected budgets
     - 891
     - 116
     - n/t
     - n/t
   * - Q12
     - ild_queue
     - corrected budgets
     - 237
     - 0
     - +22.6
     - +11.5
   * - T5
     - ild_top
     - on the partitions of B16 and Q12
     - 20
     - 0
     - -1.0
     - +9.1

Slack is from each flow's final report, with extracted parasitics, setup at
SS and hold at FF. The signed-off layouts read 3 tracks (queue, run Q9) and
+1.4 ps (lane bank's flow report, run B13) at the same points.

In run B15 the worst path started at ``ent_seq[0]`` on the 850 ps entry
budget, which is 151 ps stricter than what flat timing measures, so run B16
set the entry budget to 730 ps as well. The queue's routing at the pin edges
of ``u_set_t0_odd.u_macro0`` and ``u_set_t1_even.u_macro0`` moved far with
either change, and with both together detailed routing did not close (run
Q11), so the spare-bit change was withdrawn.

Run T5 missed setup by 1 ps after routing, on ``fetch_data[219]`` into the
fetch capture's ``head_parity[27]``, through seven hold buffers. The top held
6,273 hold buffers against 4,500 in run T4, because its clock tree came out
differently on the new partition views. The top's final report has read 5 ps
better than its sign-off before (run T4), so run T5 would not sign off
without an ECO.

Decision
--------

The partitions keep the layouts that were signed off (runs B13 and Q9),
built with the first budgets, which now stand in
``constraints/LEVEL.layout.sdc``. Their sign-off and hand-off constraints
(``constraints/LEVEL.func.sdc`` and the sign-off configurations) carry the
corrected budgets, and the signed-off layouts meet them::

   lane bank, B13 layout, corrected budgets:
   PASS  slack        30 of 30 items passed, 464 s
   figures: period_ns=1.111 setup_slack_ns=0.014371 hold_slack_ns=0.010127
   queue, Q9 layout, corrected budgets:
   figures: period_ns=1.111 setup_slack_ns=0.014355 hold_slack_ns=0.012725

The lane bank gains 11.5 ps of setup, because its worst path started on the
entry budget, now 730 ps. Only the sign-off's timing group was run for these
two figures (``--only slack``); the release build runs every check.

Not run: an ECO of run T5, and the sign-off of runs B16, Q12 and T5.
