Top route, run 1: clock tree on the partitions' views, and the routes at the strip's edges
==========================================================================================

This record covers the first routing of ``ild_top``. You place the top on the
routed views of both partitions and route it with ``flow/route_top.mk``
(``make place-views-ild_top``, then ``make route-ild_top gds-ild_top
clocks-ild_top``). The trials named below ran in a scratch folder with the same
scripts, on the views and floorplans that existed at the time. Runs 1 to 4 ran in
``build/ild_top`` on the chosen queue floorplan (24.3 um high, inset 64.056 um).

Cause
-----

Three things stood between placement and a routed top.

The placed views of the partitions have an ideal clock. Their clock pin carries the
input capacitance of every register behind it (650 to 760 fF), and their clock
tree path is zero. On them the tree builder drove each partition pin with a
BUFx24 at 540 ps of slew, and every register of the top waited for it (573 to
636 ps of latency). Hold repair then chased misses of up to 84 ps at the queue's
pins. None of this is real, so the clock tree is judged only on routed views.

Port buffers sat up to 30 um along the edge from their ports, wherever the rows
had room, and their nets jogged sideways in the 1.08 um margins under the queue
and above the north strip. The north strip also carries the look-ahead buses
between mates and the capture rows under the fetch ports, on M2, M4 and M6 alone,
and the platform's 25% reserve left it one or two tracks short on most edges.

Each thread's fetch capture has two clock gates, and each gate drives 296
registers along 180 um of the north strip. The tree behind one gate put the gate's
clock 200 to 270 ps ahead of its registers. The gate's enable comes from the two
fetch ports of the thread, which stand 178 um apart, and it missed by 83 ps after
the repair of the tree.

::

   trial a, global route:  Total  2823978  592881  20.99%   7 / 1 / 781
   trial c, after the tree: -83.2  fetch_valid[3] -> g_thread[1].u_capture.u_head_gate.u_icg/ENA
                            clock network delay at the gate 390.9 ps, at the launching register 657.2 ps

Fix
---

``flow/place_ports_ild_top.tcl`` moves each port's buffer onto the port's own
track, in the nearest row inside the core and clear of the partitions, before
legalization. The global route keeps 15% of M2, M4 and M6 in reserve instead of
25% (``flow/route_ild_top.tcl``).

``flow/clock_gates_ild_top.tcl`` splits each clock gate's registers by place into
groups of at most 32 and gives each group a copy of the gate, with the same clock,
enable and test enable, before the tree is built. Groups of 8 were tried and did
not move the gates later, because the gate's own delay (about 68 ps at SS) stays.

After the tree, ``flow/cts_ild_top.tcl`` compares each partition's registers
(the top's arrival at its clock pin plus the middle of its view's clock tree path)
with the mean arrival at the top's own registers, at SS. A partition more than
15 ps early gets BUFx2 trim buffers at its clock pin, about 28 ps each.
``flow/port_buffers_ild_top.tcl`` puts back a buffer at each switching port whose
buffer placement repair had folded into the logic (nine APB inputs in run 2), and
holds the nets of all ports.

Setup is repaired 25 ps past the clock. Sign-off read the worst path 17 ps below
the flow's final report in run 2, and at a margin of 10 ps the clock gate enables
still missed by 102 ps at global route and by 50 ps after extraction in one run
of three (run 3).

Clock arrivals
--------------

``make clocks-ild_top`` reads the final layout with its extracted parasitics, one
corner in each session, and compares the partitions' registers with the top's
own. Every budget in the port budgets document counts from the mean arrival at
the registers of its own level, so a partition whose registers stand off the
top's mean loses that much on every path across its pins, in one direction or
the other.

.. list-table:: Clock arrivals in run 4, late rise at the registers (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - Off the top's mean at SS
     - FF
     - Off the top's mean at FF
   * - Top registers, mean (3,856)
     - 388.6
     -
     - 212.7
     -
   * - Top registers, least to greatest
     - 377.0 to 427.4
     -
     - 196.9 to 242.6
     -
   * - Farthest top port register
     - 427.0
     - +38.4
     - 241.9
     - +29.2
   * - ``u_bank0`` (pin 190.9, view 178.7 to 239.0)
     - 399.7
     - +11.1
     - 238.7
     - +26.0
   * - ``u_bank1`` (pin 176.3)
     - 385.3
     - -3.3
     - 220.0
     - +7.3
   * - ``u_bank2`` (pin 182.8)
     - 391.8
     - +3.2
     - 222.7
     - +10.0
   * - ``u_bank3`` (pin 186.8)
     - 395.7
     - +7.1
     - 233.9
     - +21.2
   * - ``u_queue`` (pin 202.3, view 151.1 to 203.9)
     - 379.8
     - -8.8
     - 214.1
     - +1.5

A partition's registers are taken at the arrival at its clock pin plus the middle
of the clock tree path that its view gives for that pin's slew, so the view's own
spread of about 60 ps at SS is not in these figures. At SS every partition lies
within 11 ps of the top's mean, and the budgets hold as derived. At FF the top's
tree is relatively shorter than the partitions' own, and the outer banks stand 21
and 26 ps late, which hold repair at their inputs has to cover. Sign-off allows a
port register 55.5 ps (5% of the period) off the mean, and the farthest stands
38.4 ps off at SS.

Results
-------

Trials a to l ran in a scratch folder, runs 1 to 4 in ``build/ild_top``. Slack is
the flow's own report at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Views and change
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
   * - a
     - placed views, queue 22.14 um high, 25% reserve
     - global route
     - not judged
     -
     -
     - 781
     - not routed
   * - b
     - a, port buffers on their ports
     - global route
     - not judged
     -
     -
     - 422
     - not routed
   * - c
     - b, 15% reserve on M2, M4, M6, routed bank view, placed queue view
     - global route
     - -186
     - -1.17
     - -98.6
     - 24
     - not routed
   * - e
     - chosen queue, routed views of both, gate copies, trims
     - global route
     - 0 (+4.4 worst)
     - 0
     - +12.1
     - 39
     - not routed
   * - h
     - e, decode ports on M7
     - final
     - -2.2
     - -0.002
     - +10.6
     - 40
     - 0
   * - 1
     - h, setup margin 10 ps
     - final
     - +32.2
     - 0
     - +8.0
     - 31
     - 0
   * - 2
     - 1, decode ports back on M5
     - final
     - +21.4
     - 0
     - +9.0
     - 20
     - 0
   * - 3
     - 2, port buffers put back
     - final
     - -49.6
     - -0.28
     - +5.2
     - 20
     - 0
   * - 4
     - 3, setup margin 25 ps
     - final
     - +19.5
     - 0
     - +8.3
     - 28
     - 0

Run 4 placed with 13.9 ps of setup missed (placement may miss by 55 ps). The tree
reaches the top's registers at 377 to 427 ps at SS, with 4 trim buffers at the
banks' clock pins and 36 copies of the 4 clock gates. The 28 tracks of overflow
lie in the 1.08 um margin under the ends of the decode window, where each of its
361 bits crosses the queue twice on M7. Every edge there has free tracks, and the
detailed router left no violation in any run. A lower reserve did not clear it
(12 tracks at 5% on M2), and a region setting for the margin took capacity away
instead of adding it, so the margin stays over the reserve.

Three further trials did not help. Groups of 8 registers a clock gate (trial j)
left the gates 68 ps ahead of their registers and setup 17.9 ps short at global
route. M7 straps of 0.544 um (trial i) raised the overflow to 166 tracks. A strap
pair over the middle of each partition (trial l) did not lower the drop at the
queue (152 and 161 mV against 183 and 147 mV) and raised it at the banks.

::

   run 4, global route:  Total  3020082  574252  19.01%   4 / 0 / 28
   run 4, detailed route: [INFO DRT-0199]   Number of violations = 0.
   run 4, final:  worst slack max 19.48   worst slack min 8.34
   run 3, final:  -46.1  fetch_valid[3] -> g_thread[1].u_capture.u_second_gate.u_icg_copy5/ENA

Sign-off read run 2 (layout, timing and logic checks only) at +4.2 ps of setup and
+6.0 ps of hold, and run 4 at +14.6 and +10.6 ps. Run 4 has 34,174 placed cells
of the top's own and 4,232.5 um2 of cell area (fill, decap and taps aside), and 83.5% of
the core with the partitions. It took 2.5 minutes to place and 4.5 minutes from
the placed database to GDS on 8 threads. A rerun from the placed database with the
scripts as they stand gave the same DEF, netlist and SPEF.

Sign-off
--------

The full sign-off of run 4 in both modes (``signoff run signoff/ild_top.toml -j 8
--out build/signoff-ild_top-full``, 63 minutes, 26 checks passed) ended in
SIGNOFF FAIL. Timing, clocks, routing, the deck, LVS, equivalence, gate simulation
and the bench passed:

::

   PASS  slack        42 of 42 items passed
   slack setup/func/SS pass 0.014613 ns (at least 0), redirect_valid[1] to u_queue/redirect_valid[1]
   slack hold/func/FF pass 0.010598 ns (at least 0), g_thread[0].u_capture.head_data[169]$_DFF_P_/QN
     to g_thread[0].u_capture.second_data[173]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk pass 0.034188 ns (at most 0.05555); 0 of 1259 port registers over
   clocks slew/func/TT pass 27.807 ps (at most 60)
   routing rules pass 0 violations; opens 0 of 36711; shorts 0
   drc deck pass ran 258 rules
   lvs opens pass 0 of 36713 nets open; ports 0 of 1180 ports lack their label
   power total pass 187.1 mW on the run test=workload,seed=1, mode func, corner TT

Four checks failed:

::

   FAIL  ir      drop/VDD 26.166 % (at most 1.2), 183 mV at u_queue (211.125, 12.403)
                 drop/VSS 21.04 % (at most 1.2), 147 mV at u_queue (211.125, 12.147)
   FAIL  structure  26 unread inputs not listed under [[allow]] what = "unread_input":
                 apb_paddr[0], apb_paddr[1], apb_pwdata[10], apb_pwdata[11], apb_pwdata[12] and 21 more
   FAIL  levels  ild_lane_bank: .../signoff-ild_lane_bank-full/report.json says FAIL
                 ild_queue: .../signoff-ild_queue-record/report.json says FAIL
   ERROR record  runs/signoff.csv has no row for ild_top

The supply is fed over the VDD and VSS pins, the 39 M9 straps of each net, where
the chip's grid connects to the macro. Sign-off counts each partition with the
power of its own run (17.16 mW a bank, 107.2 mW for the queue) and draws it from
the partition's pin straps at the partition's middle. Its current report shows
33 mA through single M6 to M7 via arrays and 67 mA along single M8 segments at
x 211 um, so the queue's 153 mA meets the 0.16 um M6 pins of the queue at one
column. With the queue counted at what its Liberty states (run 2), the same grid
read 0.94% (VDD) and 1.16% (VSS), at ``u_bank1``.

Not checked
-----------

* Static IR drop at the top fails by a factor of 18 to 22 with the queue's own
  power. At the platform's 8.2 ohm a V6 cut, the 19 mA that each of the queue's 8
  pin straps takes at its middle would drop about 78 mV (11%) on its 2-cut array
  alone, so no strap of the top can close it. This is an estimate, not a run. The
  queue's supply pins, or the way sign-off draws a partition's current, must
  change. No experiment with sources other than the M9 pins was run.
* Global route ends 28 tracks over the reserve in the margin under the decode
  window. Detailed routing was started anyway, because every edge had free tracks,
  and it ended with no violation.
* At FF the outer banks' registers stand 21 and 26 ps after the top's mean, and
  their insertion comes from their views, not from a flat run of both levels. The
  flat timing of the top with both partitions was not run.
* The routed top netlist was not given to the project's own equivalence check;
  sign-off's equiv and rtl passed with the 36 clock gate copies.
* ``levels`` waits for full runs of both partitions that pass, and ``record``
  for a run with ``--record``. The 26 unread APB inputs need an entry under
  ``[[allow]]``.
