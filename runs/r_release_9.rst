Release 1.5.2 build, run V12
============================

Run V12 is the release build of commit ``da233cb``. A fresh clone was built
on an empty build folder with ``make signoff``, then ``make release`` and
``make handoff``, one after the other, on a machine with 15 cores, with the
locked limits beside the clone. Nothing in the clone was uncommitted before
the build, and ``git status`` showed nothing changed after it. The DEFs have
the MD5 sums of the working layouts B35 (``5aab0fa7e010``), Q35
(``d9bd7fb33cc8``, as in runs V8 to V11) and T42 (``228cdaa46e61``).

What changed since run V11
--------------------------

The APB register block releases ``core_alive`` at the second ``pclk`` edge
after the core's reset synchronizer releases, beside a flag path that catches
a short core reset. The lane bank's tree stage repairs setup before it gives
any entry-port register a later clock. The top's hold repair on the routed
layout pads the bank outputs into the queue whose budget table margin would
fall under 5 ps (record Repairs of release 1.5.2, runs B35 and T42). The own
bench has the new test ``reset_release``.

Verdicts
--------

::

   ild_lane_bank: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top: SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   make signoff took 28 minutes
   make signoff: every sign-off run and check passed

``make release`` ran the release bars of each level on the same layouts::

   ild_lane_bank release: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue release: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top release: SIGNOFF FAIL ild_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   make release took 20 minutes

The top's release run fails on the static drop item alone, which stays open
for the reason in the pending list (23.445% on VDD and 14.029% on VSS through
the sign-off's one node for each partition). ``make handoff`` wrote the GDS,
LEF, Liberty at three corners, netlist, SPEF, chain report and both modes'
constraints of every level into ``build/handoff/LEVEL``.

Every own check of ``make signoff`` passed: flat timing, the bus and budget
tables (least margin +5.1 ps), the views, the hold causes, the routed checks,
the latency at seeds 1 to 6, scan shift, the four-state check, the counters'
bench (13 runs), the own bench (10 runs) and ``make ir-top`` (0.447% on VDD
and 0.575% on VSS, 0.986% and 1.113% with the queue's own drop).

The mutant draws with the own bench as an extra bench left lane bank 91
(control), queue 1 and 28, and top 10, 20, 28 and 105, as in run V11. By the
locked bench alone they catch 29 and 19 in the lane bank, 27 and 20 in the
queue and 27 and 18 at the top.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Lane bank and queue layouts side by side
     - 2 min
   * - Top layout, ``make layout-ild_top`` (synthesis to GDS)
     - 3 min 10 s
   * - Top's sign-off, 12 cores
     - 15 min 17 s
   * - ``make signoff``
     - 28 min
   * - ``make release``
     - 20 min

Before and after
----------------

.. list-table:: Release 1.5.1 (run V11) and release 1.5.2 (run V12)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - V11
     - V12
   * - Lane bank setup at SS / hold at FF (ps)
     - +12.7 / +10.8
     - +20.0 / +9.7
   * - Top setup at SS / hold at FF, ``func`` (ps)
     - +48.0 / +10.5
     - +35.9 / +10.9
   * - Top setup at SS, ``shift`` (ps)
     - +204.5
     - +211.4
   * - Flat timing ``func``, setup at SS / hold at FF (ps)
     - +14.6 / +10.3
     - +16.4 / +10.7
   * - Flat timing ``shift``, setup at SS / hold at FF (ps)
     - +186.8 / +10.3
     - +184.4 / +10.7
   * - Budget table's least margin (ps)
     - +1.3, ``u_bank1`` ``wr_data[32]`` hold at FF
     - +5.1, ``u_bank1`` ``wr_data[41]`` hold at FF
   * - Clock skew at SS, lane bank / top (ps)
     - 35.6 / 43.3
     - 18.3 / 27.4
   * - Placed cells, lane bank / top / all instances
     - 22,888 / 24,399 / 128,481
     - 22,899 / 24,532 / 128,658
   * - Hold buffers, lane bank / top (fetch inputs)
     - 671 / 2,434 (1,426)
     - 716 / 2,553 (1,680)
   * - Power, lane bank / top with every partition (mW)
     - 7.864 / 143.696
     - 7.905 / 143.975
   * - Static drop of the top, own check, VDD / VSS
     - 0.433% / 0.528%
     - 0.447% / 0.575%

Not run
-------

The counters' bench and the own bench run on the RTL only. The comparison
with release 1.2 and the failing cases run in CI, not in ``make signoff``.
