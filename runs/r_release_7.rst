Release 1.5 build, run V9
=========================

Run V9 is the release build of commit ``e199001``. A fresh clone was built on
an empty build folder with ``make signoff``, then ``make release`` and
``make handoff``, one after the other, on a machine with 15 cores. Nothing in
the clone was uncommitted before the build, and ``git status`` showed nothing
changed after it. The DEFs of release 1.4's levels have the MD5 sums of run
V8 (``a1bc6e1b9d6c``, ``d9bd7fb33cc8``, ``f4b180430bf0``), and the ECO'd top's
DEF has that of the working layout X9 (``e61ca9af9cac``). A CI run of the
same commit from a clean clone, with an empty home folder, gave 39 passed and
0 failed in 298 s before the build.

What changed since run V8
-------------------------

``rtl/``, the locked testbench and release 1.4's layout scripts are unchanged
(``git diff d5f2c55 -- rtl tb constraints tools/synth.tcl`` is empty, and in
``flow/`` only check and picture scripts changed). ``make signoff`` now runs
the parity counter ECO after release 1.4's levels: ``make eco-layout`` (the
patched copy's synthesis, the netlist dumps, the join, the ECO stage, its
final report, GDS, views and pictures), ``make eco-frozen-check``, the ECO
configuration's sign-off, ``make eco-own-checks``, ``make perrs-bench`` and
``make eco-compare`` (record Parity counter ECO of release 1.5, runs X1 to
X9).

Verdicts
--------

::

   ild_lane_bank: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top: SIGNOFF OPEN ild_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   ild_top_eco: SIGNOFF OPEN ild_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   make signoff took 44 minutes
   make signoff: every sign-off run and check passed

``make release`` ran the release bars of each level on the same layouts::

   ild_lane_bank release: SIGNOFF PASS ild_lane_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ild_queue release: SIGNOFF PASS ild_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ild_top release: SIGNOFF FAIL ild_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   ild_top_eco release: SIGNOFF FAIL ild_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
   make release took 29 minutes

Both tops' release runs fail on the static drop item alone, which stays open
for the reason in the pending list. ``make handoff`` wrote the GDS, LEF,
Liberty at three corners, netlist, SPEF, chain report and both modes'
constraints of every level and of the ECO'd top (``build/handoff/ild_top_eco``).

Every own check of ``make signoff`` passed, release 1.4's and the ECO'd
top's (``make eco-own-checks``, 5 min 6 s), the counters' bench on the patched
copy (13 runs) and the comparison with release 1.4 (``make eco-compare``,
12 runs, 23 s).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Release 1.4's top layout, ``make layout-ild_top`` (synthesis to GDS)
     - 3 min 21 s
   * - ``make eco-layout`` (synthesis of the patched copy to GDS, views and pictures)
     - 59 s
   * - of it the ECO's script on the routed database, at 8 threads
     - 11 s
   * - of it the final report and GDS of the ECO'd top
     - 12 s
   * - ECO configuration's sign-off, 12 cores
     - 13 min 31 s
   * - ``make eco-own-checks``
     - 5 min 6 s

Before and after
----------------

.. list-table:: Release 1.4 (run V8) and release 1.5 (run V9)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - V8
     - V9
   * - Cells added, removed, resized, moved; nets routed again (frozen)
     - n/a
     - 854, 439, 0, 0; 2,261
   * - New logic from the patched synthesis
     - n/a
     - 628 cells: 66 flops, 2 clock gates, 560 logic cells
   * - Top setup at SS / hold at FF, ``func`` (ps)
     - +49.0 / +12.4
     - +48.5 / +12.4
   * - Top setup at SS / hold at FF, ``shift`` (ps)
     - +213.1 / +12.4
     - +91.6 / +12.4
   * - Flat timing ``func``, setup at SS / hold at FF (ps)
     - +19.9 / +11.4
     - +19.9 / +11.4
   * - Flat timing ``shift``, setup at SS / hold at FF (ps)
     - +193.0 / +11.4
     - +44.3 / +11.4
   * - Budget table's least margin (ps)
     - +3.9, ``u_bank3`` ``wr_data[104]`` hold at FF
     - +3.9, the same bit
   * - New sinks' clock arrival at SS / FF (ps)
     - n/a
     - 276.7 to 292.6 / 171.2 to 188.2, within the top's 264.9 to 299.3 / 164.9 to 191.3
   * - Top clock skew / insertion at SS, sign-off (ps)
     - 30.3 / 269.3
     - 30.8 / 269.7
   * - ``clk`` chains of the top (flops)
     - 351 (4), 350 (7)
     - 357 (4), 356 (7)
   * - Placed cells, top / all instances
     - 24,130 / 128,056
     - 24,545 / 128,471
   * - Top's own power: clock, sequential, combinational, leakage (mW)
     - 1.067, 1.173, 3.397, 0.030
     - 1.091, 1.177, 3.418, 0.031
   * - Power of the top with every partition / logic power (mW)
     - 144.660 / 44.967
     - 144.708 / 45.014 (bound 45.02)
   * - The counters' own share (mW)
     - n/a
     - 0.037 in 740 cells, and 0.0085 of the clock tree above them
   * - Static drop of the top, own check, VDD / VSS (%)
     - 0.427 / 0.533
     - 0.429 / 0.535
   * - Wire of the top (um)
     - 284,089
     - 296,227

The new read select lowered the top's ``shift`` setup from +213.1 to
+91.6 ps and flat ``shift`` setup from +193.0 to +44.3 ps: its worst path
runs from ``u_apb.request_address[0]`` through the new select into
``u_core_regs.read_data``, which the 10 ns shift clock times as one cycle.
The logic power stays 0.006 mW under the ECO's bound, most of the rise being
the new gates' clock buffer and the counters' gates.

Not run or not met
------------------

The budget table's least margin is not fixed at its cause (port budgets
document, section Registered outputs into the queue). The sign-off's mutant
draw placed no mutant in the new logic; the eight broken counters of
``make perrs-bench-case`` stand in for it, and each fails the counters'
bench. The skew and insertion targets of release 1.4's tree balance stay
unmet, since the partitions are release 1.4's.
