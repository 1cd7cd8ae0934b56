Lane bank route, runs 11 and 12: the signed layout
===================================================

Run 11 goes back to the SLVT delay stage, about 35 ps, and keeps what runs 6
to 8 added: the late registers' flops held from repair through setup repair
and freed for hold repair, after the tree and after global route, and hold
repair aimed at 12 ps. Setup met by 2.0 ps and hold by 10.1 ps after
extraction, but the global route still ended one track over capacity on one
edge at the south-east corner.

Run 12 keeps 20% of M3 and M5 in reserve for global routing instead of the
platform's 25%. These vertical layers carry the 110 entry and exit-map nets
from the south-east pins into rows that placement left 94-95% full, and the
detailed router had routed that corner clean in every run. Global route then
ended with no overflow, also after its incremental repairs, and the clock tree
stage was kept from run 11. The layout went on to fill, the final report, GDS,
the abstract LEF and the Liberty view of each corner (each in a session of its
own, from the constraints without outside drivers), and the full sign-off.
A rerun from the placed database with the committed hooks gave the same DEF,
netlist and SPEF.

Sign-off
--------

SIGNOFF FAIL: 23 checks passed, bench, gatesim, mutants and record failed. All
layout and timing checks passed:

::

   PASS  slack        30 of 30 items passed
   slack setup/func/SS pass 0.002878 ns (at least 0), ent_seq[1] to u_tail.show_map[17]$_DFFE_PP_/D
   slack hold/func/FF pass 0.010127 ns (at least 0), ent_seq[5] to u_tail.show_map[46]$_DFFE_PP_/D
   clocks port_skew/func/SS/core_clk pass 0.03897 ns (at most 0.05555), u_tail.show_map[63]$_DFFE_PP_/CLK
   clocks slew/func/TT pass 25.13 ps (at most 60)
   routing rules pass 0 violations; opens 0; shorts 0
   drc deck pass ran 258 rules
   ir drop/VDD pass 0.282 % (at most 0.8)
   power total pass 17.16 mW on the run test=workload,seed=1, mode func, corner TT

The failures are not in the layout:

::

   fail pending/*: nothing fails under the pending row ild_lane_bank:bench: remove the row
   gatesim synth/... and final/...: ild_queue_read.sv:181: Assertion failed in
     ild_tb.dut.u_queue.u_read.credit_bounded (all 24 runs, the synthesized netlist too)
   mutants all: 73.333 % (at least 85), 22 of 30 caught
   error run: runs/signoff.csv has no row for ild_lane_bank: run once with --record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run, stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - 11, final
     - +2.0
     - 0
     - +10.1
     - 1
     - 0
     - 5673 (64%)
   * - 12, clock tree
     - -0.9
     - -0.9
     - +9.0
     - not routed
     - not routed
     - 5628 (63%)
   * - 12, global route
     - -0.4
     - -0.5
     - +10.4
     - 0
     - not routed
     - 5665 (63%)
   * - 12, final
     - +1.4
     - 0
     - +11.2
     - 0
     - 0
     - 5668 (63%)
   * - 12, sign-off
     - +2.9
     - 0
     - +10.1
     - 0
     - 0 router, 0 deck
     - 5633 (63.5%)

Run 12 from the placed database: clock tree 34 s, global route 25 s (153 s on
a loaded machine), detailed route 8 to 12 s, fill 4 s, final report 9 s, GDS
14 s, views and picture about 45 s; sign-off 23 minutes.

The cells: 35,518 placed, 4.4% SLVT, 1,141 hold buffers (mostly scan shift
paths), 106 SLVT tail registers clocked up to 39 ps after the mean at SS. The
clock tree reaches the registers at 197 ps at SS, with 48 ps of skew.

Not checked: the top's flat timing with this bank, and equivalence of the final
netlist by the project's own checker (sign-off's equiv and rtl passed). The
fast view read hold at -3.4 ps on a port path without the outside driver, which
the top's timing has to supply.
