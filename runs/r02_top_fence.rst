Top placement, runs P3 and P4: carry decoders fenced in the center
==================================================================

Run P3 placed the netlists of the raised scan chain count (20 a bank, 12 at
the top). The lane bank kept its slack, but the top missed by 202 ps and the
queue by 46 ps.

Cause
-----

No failing path was deeper than 28 cells, so logic depth was not the cause.
Each thread's carry decoder had been spread between the north strip and the
middle channel, and its paths crossed the banks up to four times between the
carry buffer, the resolver in the center column and the decoder's stage
registers. In the queue, the budget of the redirect pins left the top 50 ps
for a route of about 200 um from the west edge.

::

   -201.8  24  g_thread[0].u_carry.stage_body[5]  ->  g_thread[0].u_resolver.carry_value[2]
   -192.9  20  g_thread[1].u_carry.hit[1]         ->  g_thread[1].u_carry.stage_body[12]
    -45.7  14  bank_wr_epoch[7]                    ->  u_write.g_thread[0].level_q[6]

Fix
---

A fence holds both carry decoders and both resolvers (11,959 cells with the
cells whose loads all go to them) in the center column during global
placement, and it is removed before legalization. The queue's redirect input
delay was raised from 650 to 700 ps, which gives the top's route its share
(the budgets document has the derivation). The queue and the top get a setup
repair after global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - ild_top WNS (ps)
     - ild_top TNS (ns)
     - ild_queue WNS (ps)
   * - P3
     - -201.8
     - -6.55
     - -45.7
   * - P4
     - +8
     - 0
     - +45

The deepest top path (carry stage to resolver carry, 28 cells) now meets by
48 ps. Clock tree, routing and hold of the top and the queue were not run.
