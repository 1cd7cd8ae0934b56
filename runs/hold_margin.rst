Hold margin of each level
=========================

Every level repairs hold with a flow margin of 12 ps on top of the 8 ps hold
uncertainty. This record derives each level's margin from the layouts of
release 1.2 (run V6) and release 1.3 (run V7), as run M1. For every hold
endpoint at FF, the slack that the last repair stage estimates is set against
the slack on the sign-off's own extracted parasitics, on the same layout. You
can repeat it with ``make hold-margin HOLD_MARGIN_BUILD=folder
HOLD_MARGIN_RELEASE=name``. Each run of both releases took 15 to 16 s with 3
threads.

Method
------

The lane bank and the queue repair hold last on their global routes, so their
estimate is the global route stage's layout timed on the global routes. The top
repairs hold last on its routed layout, on the parasitics that its routed repair
extracted, and before that on its global routes, so both are given. The
extracted slack times the final layout with the sign-off run's FF parasitics.
Every session reads the platform's FF libraries, the level's functional
constraints with the clocks propagated, and leaves ``scan_en`` free as the
flow's repair has it. The top reads the partitions' routed FF views in both
sessions, because the views at the budgets that its repair used are not kept
in either build. A session fails when a driver with a load lacks parasitics.

Only endpoints whose estimate is within 25 ps of the margin (at or under 37 ps)
are compared. An endpoint that ends at a scan input is a scan shift endpoint.
Any other endpoint that starts or ends at a port, or at the top at a
partition's pin, is a port endpoint, and the rest are register to register.
The difference is the estimate less the extracted slack, so a positive
difference means that the repair saw the endpoint better than the sign-off
does. The worst value is the most optimistic estimate.

For the partitions, flat timing of the release's top with both partitions
(on the build's joined parasitics and resolved constraints) is set against the
partition alone on the same parasitics. The flat columns give the block's slack
less the worst flat slack over the partition's instances, so a positive value
means that flat timing reads the endpoint worse.

The derived margin is the 95th percentile difference of the worst class (never
below 0), plus for the partitions that class's flat 95th percentile (never
below 0). The worst endpoint's need is its difference, or with the flat
difference added where that is larger.

Lane bank
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Class
     - Endpoints
     - Mean (ps)
     - Worst (ps)
     - 95th percentile (ps)
     - Flat worst (ps)
     - Flat 95th percentile (ps)
   * - 1.2
     - Scan shift
     - 4,787
     - +0.46
     - +4.86
     - +1.87
     - +0.01
     - +0.00
   * - 1.2
     - Port
     - 758
     - -0.58
     - +12.24
     - +1.12
     - +0.00
     - -9.39
   * - 1.2
     - Register to register
     - 678
     - +0.72
     - +5.50
     - +2.18
     - +0.29
     - +0.00
   * - 1.3
     - Scan shift
     - 4,984
     - +0.47
     - +5.92
     - +2.46
     - +0.01
     - +0.00
   * - 1.3
     - Port
     - 859
     - -0.02
     - +6.68
     - +2.12
     - +0.00
     - -9.18
   * - 1.3
     - Register to register
     - 1,386
     - +0.64
     - +6.36
     - +3.25
     - +0.01
     - +0.00

The flat difference is at most 0.29 ps for any compared endpoint. Flat timing
reads the bank's port endpoints 9 ps better at the 95th percentile, because
the bank's input budgets are tighter than the top's real paths. The largest
difference of release 1.2, 12.24 ps, is at ``s5_entry[0]`` (a port endpoint
estimated at +25.1 ps and extracted at +12.9 ps), which flat timing reads
42.8 ps better.

Queue
-----

.. list-table::
   :header-rows: 1

   * - Release
     - Class
     - Endpoints
     - Mean (ps)
     - Worst (ps)
     - 95th percentile (ps)
     - Flat worst (ps)
     - Flat 95th percentile (ps)
   * - 1.2
     - Scan shift
     - 1,627
     - +0.80
     - +10.61
     - +3.41
     - +0.01
     - +0.00
   * - 1.2
     - Port
     - 612
     - -0.37
     - +7.63
     - +4.26
     - -12.50
     - -25.41
   * - 1.2
     - Register to register
     - 544
     - +0.08
     - +8.58
     - +3.23
     - +0.01
     - +0.00
   * - 1.3
     - Scan shift
     - 1,719
     - +0.63
     - +8.67
     - +3.28
     - +0.01
     - +0.00
   * - 1.3
     - Port
     - 985
     - +0.80
     - +9.04
     - +5.52
     - -2.09
     - -10.89
   * - 1.3
     - Register to register
     - 69
     - +4.90
     - +15.17
     - +14.33
     - +0.00
     - +0.00

In release 1.3 the register to register class holds 69 endpoints, and most of
them are the read address pins of the register files
(``u_set_t1_odd.u_macro1/raddr_in[3]`` is estimated at +29.6 ps and extracted
at +14.4 ps). The global routes read these pins about 14 ps better than
extraction. They sit far above the margin today, so none fails.

Top
---

Routed repair, the last stage:

.. list-table::
   :header-rows: 1

   * - Release
     - Class
     - Endpoints
     - Mean (ps)
     - Worst (ps)
     - 95th percentile (ps)
   * - 1.2
     - Scan shift
     - 3,737
     - +0.46
     - +4.91
     - +1.11
   * - 1.2
     - Port
     - 966
     - +0.07
     - +2.92
     - +1.42
   * - 1.2
     - Register to register
     - 235
     - +0.65
     - +3.08
     - +2.17
   * - 1.3
     - Scan shift
     - 3,649
     - +0.49
     - +6.21
     - +1.80
   * - 1.3
     - Port
     - 828
     - -2.03
     - +1.70
     - +0.60
   * - 1.3
     - Register to register
     - 224
     - -0.24
     - +6.23
     - +5.05

Global route, the stage before it:

.. list-table::
   :header-rows: 1

   * - Release
     - Class
     - Endpoints
     - Mean (ps)
     - Worst (ps)
     - 95th percentile (ps)
   * - 1.2
     - Scan shift
     - 3,739
     - +0.32
     - +14.95
     - +2.13
   * - 1.2
     - Port
     - 1,127
     - -2.08
     - +13.06
     - +3.77
   * - 1.2
     - Register to register
     - 279
     - -2.54
     - +13.14
     - +3.06
   * - 1.3
     - Scan shift
     - 3,664
     - +0.19
     - +22.96
     - +3.01
   * - 1.3
     - Port
     - 954
     - -1.93
     - +7.39
     - +5.34
   * - 1.3
     - Register to register
     - 216
     - -0.49
     - +6.55
     - +3.41

On the global routes the top's scan shift paths read up to 23 ps better than
extraction (``g_thread[0].u_capture`` flops), which the routed repair is
there to catch.

Derived margins
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Worst class
     - Derived margin (ps)
     - Worst endpoint needs (ps)
   * - ild_lane_bank
     - 1.2
     - register to register
     - 2.18
     - 12.24
   * - ild_lane_bank
     - 1.3
     - register to register
     - 3.25
     - 6.68
   * - ild_queue
     - 1.2
     - port
     - 4.26
     - 10.61
   * - ild_queue
     - 1.3
     - register to register
     - 14.33
     - 15.17
   * - ild_top (routed repair)
     - 1.2
     - register to register
     - 2.17
     - 4.91
   * - ild_top (routed repair)
     - 1.3
     - register to register
     - 5.05
     - 6.23

Margins to use
--------------

One endpoint at the margin that reads worse at sign-off fails that sign-off,
so each level should use the larger of its derived margin and its worst
endpoint's need in either release, rounded up to a whole picosecond.

.. list-table::
   :header-rows: 1

   * - Level
     - Margin now (ps)
     - Margin to use (ps)
     - Deciding figure
   * - ild_lane_bank
     - 12
     - 13
     - a port endpoint of release 1.2 that extraction reads 12.24 ps worse
   * - ild_queue
     - 12
     - 16
     - read address pins of the register files in release 1.3, 15.17 ps
   * - ild_top, routed repair
     - 12
     - 7
     - a register to register endpoint of release 1.3, 6.23 ps

The lane bank's derived margin is only 3.25 ps, but its own sign-off times
the port endpoints at their budgets, and there the global routes read
``s5_entry[0]`` 12.24 ps better than extraction. A margin of 5 ps would have
left that endpoint at about -7 ps at the bank's sign-off, though flat timing
reads it 42.8 ps better. The design review expected flat timing to read the
bank's endpoints 4 to 6 ps worse, but no compared endpoint of either release
reads more than 0.29 ps worse flat. The queue needs more than its present
12 ps, because the global routes read the register files' read address pins
up to 15 ps better than extraction. The top's routed repair reads every class
within 6.23 ps of extraction in both releases. Its global route stage, which
misses scan shift paths by up to 23 ps, should keep 12 ps so that the routed
repair has little to add. The top's margin is set once for both stages today
(the routed repair takes the global route's), so the 7 ps needs its own
setting first.

What was not checked
--------------------

The flat difference is measured on the flow's final parasitics, which flat
timing reads, not on the sign-off's. The sign-off reads its own copies of the
sequential libraries, which drop a condition on the clock gates' checks, and
holds ``scan_en`` at 0. The sessions here read the platform's libraries with
``scan_en`` free, so the bank's worst extracted hold reads +6.5 ps here against
+9.0 ps in its sign-off report of release 1.3. No layout was rebuilt with the
new margins, so the margins are not yet confirmed by a sign-off. The session's
check of missing parasitics has not been seen to fail on a kept bad input. It
was written after a routed top extraction left 29,425 drivers without wire.

Margins of release 1.4
----------------------

The release 1.4 layouts use these margins (record of runs B25 to T39,
``r_hold_recovery.rst``):

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Derived here
     - Used
     - Why
   * - Lane bank, global route
     - 3.25 ps, 12.24 ps for the worst endpoint
     - 12 ps
     - 12 ps covers every endpoint of release 1.3 and all but one of release
       1.2 by 0.24 ps; at 13 ps (run B31) the top's budget table failed by
       2.1 ps on the banks' registered outputs
   * - Queue, clock tree and global route
     - 14.33 ps, 15.17 ps for the worst endpoint
     - 16 ps
     - covers the worst endpoint; at 15 ps (run Q34) one bit of the banks'
       registered outputs read 1.0 ps less hold in flat timing than alone
   * - Top, global route
     - keep 12 ps
     - 12 ps
     - the global routes read scan paths up to 23 ps better than extraction
   * - Top, routed repair
     - 5.05 ps, 6.23 ps for the worst endpoint
     - 7 ps
     - set apart as ``TOP_ECO_HOLD_MARGIN``; it added one buffer in run T39

The release record gives the sign-off's hold at FF at each level on the
release layouts, and flat timing's.
