Parity counter ECO of release 1.5, runs X1 to X9
================================================

Release 1.5 adds PERRS0 and PERRS1 to release 1.4's routed top (run V8's
layout T39) as a functional ECO. The patched RTL is synthesized with the top's
settings, and ``eco/join.py`` takes from it the cones of the 66 new registers,
the 2 new clock gates, the 32 bits of ``read_data``, the APB request registers
and the 34 APB outputs: 628 cells, of which 560 are logic. The start cones that
these supersede are 439 cells, 325 in the core read select and 114 in the APB
decode, and 143 cells of the same cones stay because other logic reads them.
``eco/patch_ild_top.tcl`` then works on the routed database. Each run below
is the whole stage, from the start database to the final report, which takes
under a minute, and was judged on the router's counts and the final report.

Placement and congestion
------------------------

The join first placed each new cell at the mean of its connections (run X1).
The read select's cells all read the same select and reset nets, so that mean
drew the whole cone to one spot in the channel between the queue and the
banks. That channel carries the buses between the partitions on its
horizontal layers and is full (the routed picture of release 1.4 shows no free
horizontal track from x = 50 to 170 um). In run X2 the incremental global route
left an overflow of 4,936, rerouted the nets around it, and detailed routing
stopped with 12,118 violations. Padding the new cells (run X3), lower
densities and a routability-driven spread (run X4) left the overflow between
1,839 and 2,185, because the cause was the nets, not the cells: 186 touched
nets crossed x = 120 um in the channel, where the removed cones had 65.

::

   [INFO GRT-0752] Incremental routing of 571 nets left an overflow of 1896. Rerouting them with the nets around the congestion, in up to 50 passes.
   [WARNING DRT-9910] 12118 violations are left after 6 rounds; this call does not close the route.

From run X5 on, the join's places are only the starting points. The stage
places the new cells by global placement with every start cell locked, with
the select and reset nets weighted down by their pin count, and legalizes
them alone. The crossing nets fell to 96 and the overflow to 331, and detailed
routing ended clean in one call. The 230 cells of the counters (their
registers, gates and incrementers) go into a region of their own in the free
corner west of the queue and below the banks (run X8), which takes them out
of the channel altogether.

Electrical repair and start nets
--------------------------------

The patched synthesis drives each select net of the read mux with one x2
gate and up to 33 loads, and run X5's final report read a slew of 676 ps
against 320 ps. From run X6 the stage runs repair_design with every start
cell and every untouched start net held, so that only new nets get buffers.
The estimates on the placement still fell short of the routed wires, and run
X7 read 385 to 443 ps. Two further steps closed it (run X8). A start net that a
new cell joins more than 20 um from the net's own pins gets a buffer beside its
nearest pin, which drives the new loads, so that no long new wire loads a
start path (90 nets). After the detailed route the stage extracts the wires
and repeats the electrical repair on them, routing only the nets of its new
buffers (2 buffers in run X9).

The router moves sound wires of untouched nets to make way. In run X6 one
start net grew from 100.7 to 243.8 um and broke the slew limit at a start
cell, and 68 start nets grew by more than 20 um. Taking the counters out of
the channel and buffering the long joins brought this down to a few nets of a
few um in run X9, none of them on a failing path.

Clock of the new registers
--------------------------

In run X1 each new gate drove its 32 registers, and the registers' output
nets carried the long links of the scan chains. A counter bit's output loaded
24.7 fF with a 292 ps slew, and setup failed by 319 ps. Scan links longer
than 20 um now get a buffer beside their driving flop (22 links), and the
stage repairs the new paths' setup by giving the new cells on a failing path
their SLVT flavour, which needs no new place or wire (25 to 106 cells a run).

Run X8 hung the new gates on the nearest ungated leaf, which was a leaf of
registers, and added a leaf buffer under each half of a counter. The counter
registers then arrived at 341 to 345 ps at SS, against 265 to 299 ps for the
top's own registers, and the sign-off's skew rose from 30.3 to 70.8 ps. The
start counters' gates hang on ``clknet_leaf_6_clk``, a leaf of gates alone,
which the tree builder made early by the delay of a gate and its leaf
buffers. In run X9 the new gates hang on that leaf through one BUFx12f placed
beside the leaf's driver, and each ICGx5 drives its 32 registers itself. The
event registers stand among the sinks of their leaf of registers. The new
sinks then arrive at 276.7 to 292.6 ps at SS, within the top's range, and no
start register's clock moves by more than 4.6 ps (the start counters, through
the buffer's load on their leaf).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Wire (um)
   * - X1
     - new cells at the mean of their connections, gates drive 32 registers
     - -319.2 (estimated)
     - -65.5 (estimated)
     - n/r
     - n/r
     - n/r
   * - X2
     - leaf buffers, scan link buffers, SLVT swap
     - +6.2 (estimated)
     - +6.7 (estimated)
     - 4,936
     - 12,118
     - 307,175
   * - X3
     - new cells padded by 2 sites
     - +14.1 (estimated)
     - +6.7 (estimated)
     - 1,839
     - 124
     - 313,262
   * - X4
     - padding 4, densities 0.5 to 1.0, routability
     - +12.3 (estimated)
     - n/r
     - 1,839 to 2,185
     - n/r
     - n/r
   * - X5
     - global placement around locked start cells
     - -82.0
     - +8.6
     - 331
     - 0
     - 292,101
   * - X6
     - electrical repair of the new nets
     - -42.8
     - +9.5
     - 344
     - 0
     - 291,794
   * - X7
     - SLVT swap reaches the new registers
     - -52.2
     - +10.4
     - 378
     - 0
     - 292,289
   * - X8
     - counters in the west corner, buffered joins, routed repair
     - +20.6
     - +6.2
     - 217
     - 0
     - 295,659
   * - X9
     - new gates on the gates' leaf through one buffer
     - +33.5
     - +8.6
     - 265
     - 0
     - 296,173

Setup and hold are the final report's at SS and FF unless marked as estimated
on the placement. Wire is the router's total at the end of the stage. The
sign-off reads 296,227 um for run X9 and 284,089 um for release 1.4's top.
