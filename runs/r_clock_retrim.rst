Clock trims after the global route balance, runs C3 to C5
=========================================================

On the release 1.2 build the budget
table failed on seven budgets. The registered outputs of ``u_bank2`` missed
their hold budget at FF by 3.4 ps, the decode window of the queue by 2.2 ps,
its ``scan_out`` at SS by 0.6 ps and its ``redirect_valid`` setup at SS by
6.2 ps. The worst registered output of ``u_bank2`` is a write path into the
queue's register files (``wr_data[126]``), so it is set by the bank's clock
against the queue's.

Cause
-----

The partitions' clock pins are trimmed at the clock tree stage, on placement
estimates and at SS alone. The balance on the global routes then moves the
tree again, and on the final extraction the partitions stood as follows
(``make clocks-ild_top``)::

   partition   at pin     slew   view min   view max  registers off the mean
   u_bank2      96.2     34.8      174.5      193.4      280.1        -14.3
   u_bank3     104.8     25.9      172.4      191.3      286.7         -7.7
   u_queue     136.6     29.3      116.7      143.7      266.8        -27.7

The middle of the queue's clock tree path lies about 18 ps before its
reference register at SS, so this figure overstates how early the queue is.

Change
------

* Run C3 trimmed every partition more than 3 ps early at FF after the balance
  with an SLVT ``BUFx2``. The queue got one trim, which moved its clock pin
  by 26.6 ps at SS and 14.4 ps at FF. The banks' write paths lost that much
  hold margin into the queue, the top's repair padded the reset and scan
  inputs of the queue, and the budget table failed on eleven budgets (window
  setup -28.7 ps, ``scan_in`` setup -365.6 ps). The top held 3,805 hold
  buffers.
* Run C4 trims only the banks, one SLVT ``BUFx2`` on each bank that stands
  more than 10 ps before the top's mean at SS on the global routes. Banks 1
  to 3 got one. All bank budgets passed, and the queue's three failed as
  before (``redirect_valid`` -5.9 ps, window -3.2 ps, ``scan_out`` -0.8 ps).
* Run C5 adds the queue budgets derived in the budget document (section Queue
  budgets of release 1.2) and rebuilds the queue and the top on them. Its
  tree stage gave the queue one trim, and the route stage trimmed all four
  banks.

.. list-table:: Results (``make budget-table``, ``make hold-causes``, the flow's reports)
   :header-rows: 1

   * - Figure
     - Release 1.2 before
     - C3
     - C4
     - C5
   * - Budgets kinder than flat timing
     - 7
     - 11
     - 5
     - 0
   * - Least budget margin (ps)
     - -6.2
     - -365.6
     - -5.9
     - +11.1
   * - Hold buffers at the top
     - 3,241
     - 3,805
     - 3,109
     - 2,808
   * - Hold buffers, fetch inputs
     - 2,862
     - 2,882
     - 2,808
     - 2,054
   * - Top registers, mean arrival at SS / FF (ps)
     - 294.4 / 188.0
     - n/c
     - n/c
     - 282.1 / 175.1
   * - Partitions off the mean at SS (ps)
     - -27.7 to +14.8
     - -14.7 to +14.4
     - n/c
     - -7.2 to +15.2
   * - Partitions off the mean at FF (ps)
     - -19.2 to +9.6
     - -9.0 to +9.4
     - n/c
     - -9.1 to +14.5

In run C5 the top's flow reports setup +21.0 ps and hold +12.1 ps after the
repair on the routed layout, and +13.9 ps and +12.1 ps in its final report.
``make flat-timing``, ``make port-timing`` and ``make views-timing`` pass in
runs C3 to C5. The sign-off's ``slack``, ``clocks`` and ``electrical`` items
pass on the queue of run C5 (setup +21.6 ps, hold +11.5 ps) and on its top
(setup +30.8 ps, hold +10.3 ps).

Not done
--------

The route stage reads the partitions' offsets on the global route estimates,
where the top's mean came out 327 to 329 ps at SS against 282 ps on the final
extraction, so its 10 ps threshold trims more banks than the final figures
would. The FF arrivals are not read in that session. The lane bank's
sign-off items were not run again because its layout did not change, and no
full sign-off was run.
