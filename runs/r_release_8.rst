Release 1.5.1 build, run V11
============================

Run V11 is the release build of commit ``da173af``. A fresh clone was built
on an empty build folder with ``make signoff``, then ``make release`` and
``make handoff``, one after the other, on a machine with 15 cores. Nothing in
the clone was uncommitted before the build, and ``git status`` showed nothing
changed after it. The DEFs have the MD5 sums of the working layouts B34
(``97f456284837``), Q35 (``d9bd7fb33cc8``, as in runs V8 and V9) and T40
(``ff0dd3de739b``).

Run V10 built the earlier commit ``74c368a`` the same way and gave the same
three DEFs and the same verdicts, but its clone lay where the sign-off found
no locked limits beside it, so its ``lock`` item was not applicable. Commit
``da173af`` adds only the own bench's cases for three mutant survivors and
runs the own bench in the partitions' sign-off (record Mutant survivors of
release 1.5.1), so V11 is the release build.

What changed since run V9
-------------------------

The RTL holds the three repairs and the parity error counters, and the locked
testbench's reference model and length table carry the corrected z rule
(record RTL repairs of release 1.5.1, runs B34 and T40). ``make signoff`` lays
out every level from the RTL and no longer runs the ECO. It runs the
counters' bench and the top's own bench after the sign-off runs.

Verdicts
--------

::

   ild_lane_bank: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top: SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   make signoff took 35 minutes
   make signoff: every sign-off run and check passed

``make release`` ran the release bars of each level on the same layouts::

   ild_lane_bank release: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue release: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top release: SIGNOFF FAIL ild_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   make release took 21 minutes

The top's release run fails on the static drop item alone, which stays open
for the reason in the pending list. ``make handoff`` wrote the GDS, LEF,
Liberty at three corners, netlist, SPEF, chain report and both modes'
constraints of every level into ``build/handoff/LEVEL``.

Every own check of ``make signoff`` passed: flat timing, the bus and budget
tables, the views, the hold causes, the routed checks, the latency at seeds
1 to 6, scan shift, the four-state check, the counters' bench (13 runs), the
own bench (9 runs) and ``make ir-top``.

The mutant draws with the own bench as an extra bench left lane bank 91
(control), queue 1 and 28, and top 10, 20, 28 and 105. By the locked bench
alone, which binds at a release, they catch 29 and 19 in the lane bank, 27
and 20 in the queue and 27 and 18 at the top.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Lane bank and queue layouts side by side
     - 2 min 35 s
   * - Top layout, ``make layout-ild_top`` (synthesis to GDS)
     - 4 min 43 s
   * - Top's sign-off, 12 cores
     - 16 min 55 s
   * - ``make signoff``
     - 35 min
   * - ``make release``
     - 21 min

Before and after
----------------

.. list-table:: Release 1.5 (run V9) and release 1.5.1 (run V11)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - V9
     - V11
   * - Lane bank setup at SS / hold at FF (ps)
     - +12.0 / +11.5
     - +12.7 / +10.8
   * - Top setup at SS / hold at FF, ``func`` (ps)
     - +48.5 / +12.4
     - +48.0 / +10.5
   * - Top setup at SS, ``shift`` (ps)
     - +91.6
     - +204.5
   * - Flat timing ``func``, setup at SS / hold at FF (ps)
     - +19.9 / +11.4
     - +14.6 / +10.3
   * - Flat timing ``shift``, setup at SS / hold at FF (ps)
     - +44.3 / +11.4
     - +186.8 / +10.3
   * - Budget table's least margin (ps)
     - +3.9, ``u_bank3`` ``wr_data[104]`` hold at FF
     - +1.3, ``u_bank1`` ``wr_data[32]`` hold at FF
   * - Clock skew at SS, lane bank / top (ps)
     - 22.9 / 30.8
     - 35.6 / 43.3
   * - Placed cells, lane bank / top / all instances
     - 22,849 / 24,545 / 128,471
     - 22,888 / 24,399 / 128,481
   * - Hold buffers, lane bank / top (fetch inputs)
     - 742 / 2,609 (1,973)
     - 671 / 2,434 (1,426)
   * - Power, lane bank / top with every partition (mW)
     - 8.097 / 144.708
     - 7.864 / 143.696
   * - Static drop of the top, own check, VDD / VSS
     - 0.429% / 0.535%
     - 0.433% / 0.528%

Not run
-------

The counters' bench and the own bench run on the RTL only. The comparison
with release 1.2 and the failing cases run in CI, not in ``make signoff``.
