Top repaired against the budgets, runs T18 to T22
=================================================

Release build V2 failed ``make budget-table`` on three queue budgets at SS.
The top delivered ``dec_ready`` 34 ps before the queue's reference, against
its hold budget of -20 ps (margin -11.9 ps), and ``scan_in`` 2 ps after it,
against -10 ps with the outside driver's 20.8 ps (margin -9.2 ps). Its route
from the queue's ``scan_out`` pins to the top's own ``scan_out`` pins took
327 ps against the setup budget of 300 ps (margin -26.9 ps).

Cause
-----

The top is placed, its tree built and its timing repaired on the
partitions' timing views, and a view carries the partition's real timing.
Where the queue keeps hold slack beyond a budget, which it does most of all
at SS, the top's repair sees no miss and stops. The queue's
``dec_ready`` keeps 55.4 ps of hold slack at SS against its budget, so the
top was free to deliver the input 14 ps before the budget while flat timing
was met.

``scan_out`` is different. The top carries the queue's scan outputs
across the die through four buffers (166 ps at SS, run T18) to its own
``scan_out`` pins, whose output budget is 100 ps. The route is set by the
floorplan, not by repair, so the budget was too small for it.

Fix
---

* The queue's ``scan_out`` setup budget in ``func`` mode is 380 ps, which
  leaves 53 ps over the 327 ps of run V2. The queue keeps 288 ps at its
  ports. Its layout changes with the budget, because global placement
  weights the nets by their slack (run Q19).
* From the global route on, the top is repaired on copies of the
  partitions' views whose checks stand at the budgets
  (``make budget-views``, ``scripts/budget_views.py``). Each partition is
  timed alone against its budgets with its outside drivers, as the budget
  table times it, and every input's setup and hold check and every output's
  late clock-to-output delay is raised by the slack that the partition keeps
  at that port. The placement, the tree and its balance stay on the real
  views. Output hold is left as it is, because raising the early arcs would
  pad every path from a partition for a margin that the budget table already
  shows (9.3 ps or more in runs T18 to T22).
* The queue sizes up the byte mask buffers that the repair on the global
  routes adds, as it did after the tree alone (run Q20). In run Q19 one
  ``BUFx2`` added there drove a byte mask at 0.43 ns of slew after
  extraction, against the limit of 0.32 ns, and the sign-off's electrical
  check failed.

Raising both ends of a path between partitions asks the top to keep its
share of the path within the sum of both budgets. That is the contract of
the budget document (the producer's P, the top's C and a margin), and it
held in run T22.

Runs
----

.. list-table:: Budget margins and hold buffers. Slack is the flow's final report, on the budget views from T18 on.
   :header-rows: 1

   * - Run
     - Partitions
     - Views raised
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Budget table
   * - T15
     - B19, Q17
     - none
     - +48.5
     - +12.0
     - 4,448
     - fails: ``dec_ready`` -11.9, ``scan_in`` -9.2 (hold), ``scan_out`` -26.9 (setup)
   * - T18
     - B19, Q17
     - input hold
     - +23.3
     - +12.0
     - 4,729
     - ``dec_ready`` +26.6 and ``scan_in`` +25.5 (hold); ``scan_out`` -20.5 at 300 ps
   * - T19
     - B19, Q19
     - input hold
     - +10.4
     - +11.7
     - 5,750
     - fails: bank ``look_ahead`` -26.9 (setup)
   * - T20
     - B19, Q19
     - input setup and hold
     - +16.9
     - +9.4
     - 5,772
     - passes
   * - T21
     - B19, Q20
     - input setup and hold
     - +27.9
     - +12.0
     - 5,515
     - fails: queue ``window`` -37.8 and ``reset`` -17.0 (setup, one path)
   * - T22
     - B19, Q20
     - inputs, and outputs' late arcs
     - +3.6
     - +12.0
     - 5,846
     - passes

Run T18 kept the layouts of run V2 and changed only the top's stages
from the global route on: the hold margins of ``dec_ready`` and ``scan_in``
rose from -11.9 and -9.2 ps to +26.6 and +25.5 ps, for 281 more hold
buffers, 87 of them on paths into partition pins. Runs T19 and T21 show
that a top rebuilt on a new queue can lose a setup budget as well: the
lane banks' look-ahead inputs and the queue's decode window, whose margins
were +4.9 and +15.2 ps in run V2, went to -26.9 and -37.8 ps. In run T22
the least margins are those of the queue's ``redirect_valid`` setup
(+5.4 ps), its decode window's hold (+9.3 ps) and the lane bank's
``scan_out`` hold (+11.0 ps). On the budget views the flow's final setup
slack is +3.6 ps, because the top cannot keep its 25 ps setup margin on
``redirect_valid``, which runs from a top pin with the top's own 600 ps
input budget.

Flat timing of run T22 is met (func +9.7 ps setup at SS, +11.0 ps hold at
FF), the views compare passes, and a trial sign-off of its top passed slack,
electrical and clocks. The full sign-off of these layouts (builds V3 and V4,
record Release 1.1 build, runs V3 and V4) read the top's setup at +15.7 ps,
on ``redirect_valid[0]`` into the queue.

Hold buffers
------------

.. list-table:: Hold buffers of the top by cause (``make hold-causes``)
   :header-rows: 1

   * - Cause
     - T15 (V2)
     - T18
     - T21
     - T22
   * - Top inputs, fetch
     - 3,725
     - 3,726
     - 3,985
     - 4,639
   * - Other top inputs
     - 9
     - 12
     - 14
     - 19
   * - Partition pins into top registers and outputs
     - 19
     - 202
     - 867
     - 444
   * - Top registers into partition pins
     - 0
     - 87
     - 1
     - 0
   * - Top register to top register
     - 695
     - 702
     - 648
     - 744
   * - Total
     - 4,448
     - 4,729
     - 5,515
     - 5,846

The budget views cost about 300 hold buffers on the layouts of run V2
(run T18). The rest of the rise came with the rebuilt queue. Its views
differ from those of run Q17 by 3 ps of insertion delay, but the top's
placement, tree and balance come out differently on them, and the repair
on the global routes added 1,724 to 1,861 hold buffers (runs T21, T22)
against 856 in run T15. Between runs T21 and T22, whose trees are the same,
the fetch inputs took 654 more buffers. After the balance and the constraints
read again, the setup repair on the global routes starts far from closure in
every run (-313.5 ps in T15, -316.3 ps in T21), and on the views with raised
outputs it started at -434.5 ps, removed 688 buffers (327 in T21) and
resized 4,460 cells before the hold repair. Which of those moves cost the
fetch inputs their buffers was not traced, and it stays a weakness of the
flow: the top's hold buffer count moves by up to a third between rebuilds on
equivalent partitions.

The script that writes the views stops when a partition misses its own
budget alone, because the raise would then be negative. ``make
budget-views-case`` feeds it such a port (``tests/cases/budget_views``) and
passes only if it stops on that port::

   budget views: dec_ready misses its own hold budget by 4.0 ps in tests/cases/budget_views/missed_hold.tsv
   budget-views-case: the script stopped on the missed budget, as it must

Not done
--------

Output hold budgets are not enforced by the flow, only checked by
``make budget-table``. The budget views' figures come from the partitions
timed alone in ``func`` mode, so the shift mode's budgets rest on the same
paths and are checked by the budget table alone.
