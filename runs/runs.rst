Runs
====

Every layout run that decided something, in order. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 30 ps setup uncertainty and 5% OCV. Placed
runs use ideal clocks and estimated wires; routed runs use extracted
parasitics, with hold at the fast corner. TNS is in ns, the other times in
ps. Area is the cell area in um2 with the utilization of the core. "n/t"
means not timed, "n/r" not routed. The record that explains a run is named
in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - all
     - synthesis
     - n/t
     - n/t
     - n/t
     - n/r
     - n/r
     - bank 4,703, 30,687 cells
     - ``size_report.rst``
   * - P1
     - ild_lane_bank
     - placement
     - -18.3
     - -0.53
     - n/t
     - n/r
     - n/r
     - 62%
     - ``r01_top_carry_paths.rst``
   * - P1
     - ild_queue
     - placement
     - 0.0
     - 0
     - n/t
     - n/r
     - n/r
     - 56%
     - ``r01_top_carry_paths.rst``
   * - P1
     - ild_top
     - placement
     - -443.2
     - -184.7
     - n/t
     - n/r
     - n/r
     - 26,490 cells
     - ``r01_top_carry_paths.rst``
   * - P2
     - ild_top
     - placement
     - -116
     - -4.74
     - n/t
     - n/r
     - n/r
     -
     - ``r01_top_carry_paths.rst``
   * - P3
     - ild_lane_bank
     - placement
     - -20.1
     - -0.70
     - n/t
     - n/r
     - n/r
     - 5,516 (61.8%)
     - ``r02_top_fence.rst``
   * - P3
     - ild_queue
     - placement
     - -45.7
     - -0.07
     - n/t
     - n/r
     - n/r
     - 55.8%
     - ``r02_top_fence.rst``
   * - P3
     - ild_top
     - placement
     - -201.8
     - -6.55
     - n/t
     - n/r
     - n/r
     -
     - ``r02_top_fence.rst``
   * - P4
     - ild_queue
     - placement
     - +45
     - 0
     - n/t
     - n/r
     - n/r
     - 56.6%
     - ``r02_top_fence.rst``
   * - P4
     - ild_top
     - placement
     - +8
     - 0
     - n/t
     - n/r
     - n/r
     -
     - ``r02_top_fence.rst``
   * - B1
     - ild_lane_bank
     - clock tree
     - -29.1
     - -2.11
     - +6.1
     - n/r
     - n/r
     - 5,635 (63%)
     - ``r_bank_route_1.rst``
   * - B2 to B4
     - ild_lane_bank
     - clock tree
     - -8.2 to -33.3
     - -0.05 to -2.28
     - -6.1 to +6.2
     - n/r
     - n/r
     - 5,608 to 5,643
     - ``r_bank_route_2.rst``
   * - B5
     - ild_lane_bank
     - routed, final report
     - -4.4
     - -0.004
     - +0.1
     - 0
     - 0
     - 5,668
     - ``r_bank_route_3.rst``
   * - B6 to B11
     - ild_lane_bank
     - routed, final report
     - +1.7 to +7.1
     - 0
     - +0.9 to +10.1
     - 1 to 4 tracks
     - 0
     - 5,671 to 5,702
     - ``r_bank_route_4.rst``
   * - B12
     - ild_lane_bank
     - GDS, full sign-off
     - +2.9
     - 0
     - +10.1
     - 0
     - 0
     - 5,633 (63.5%)
     - ``r_bank_route_5.rst``
   * - Q1 to Q4
     - ild_queue
     - clock tree
     - -0.4 to 0
     - -0.002 to 0
     - -101.6 to -37.4
     - n/r
     - n/r
     - 3,376 to 3,459 (59 to 60%)
     - ``r_queue_route_1.rst``
   * - Q5, Q6
     - ild_queue
     - global route, stopped
     - 0
     - 0
     - +1.8
     - 35,952 tracks
     - n/r
     - 3,403 (59%)
     - ``r_queue_route_2.rst``
   * - QT
     - ild_queue (strip 5.4 um taller, trial only)
     - routed, trial sign-off
     - +22.0
     - 0
     - +1.9
     - 495 tracks over the reserve
     - 0
     - 3,360 (45%)
     - ``r_queue_route_2.rst``

Run P4 left the lane bank as P3 placed it, because its netlist and scripts did
not change. The queue's global route overflows because its strip leaves no
rows beside the macros (run Q6), and the top has not been routed.
