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
   * - B13
     - ild_lane_bank
     - rebuilt from a clean build, full sign-off
     - +2.9
     - 0
     - +10.1
     - 0
     - 0
     - 5,633 (63.5%)
     - ``r_bank_signoff_1.rst``
   * - Q7
     - ild_queue (narrower strip with a routing band)
     - routed, trial sign-off
     - +15.2
     - 0
     - +11.1
     - 1,310 over the reserve
     - 0
     - 3,482 (60%)
     - ``r_queue_route_3.rst``
   * - Q8
     - ild_queue
     - routed, final report
     - +8.4
     - 0
     - +13.6
     - 349 over the reserve
     - 0
     - 3,485 (60%)
     - ``r_queue_route_3.rst``
   * - Q9
     - ild_queue
     - GDS, full sign-off
     - +14.4
     - 0
     - +12.7
     - 2 over the reserve, none over the tracks
     - 0
     - 3,479 (60%)
     - ``r_queue_route_3.rst``
   * - Ta to Tl
     - ild_top (trials in a scratch folder)
     - global route to final
     - -186 to +32.2
     - -1.17 to 0
     - -98.6 to +12.1
     - 781 to 24 tracks
     - 0 where routed
     - 
     - ``r_top_route_1.rst``
   * - T1 to T3
     - ild_top
     - routed, final report
     - -49.6 to +32.2
     - -0.28 to 0
     - +5.2 to +9.0
     - 20 to 31 tracks
     - 0
     - 
     - ``r_top_route_1.rst``
   * - T4
     - ild_top
     - GDS, full sign-off
     - +14.6
     - 0
     - +10.6
     - 28 over the reserve, none over the tracks
     - 0
     - 4,233 (83.5% with the partitions)
     - ``r_top_route_1.rst``, ``r_top_signoff_1.rst``
   * - F1
     - flat, an earlier top layout with both partitions
     - flat timing, routed
     - +6.0
     - 0
     - +9.0
     - 
     - 
     - 
     - ``flat_timing.rst``
   * - F2
     - flat, the final top with both partitions
     - flat timing, routed
     - +7.7
     - 0
     - +10.9
     - 
     - 
     - 
     - ``flat_timing.rst``
   * - B14
     - ild_lane_bank
     - rebuilt from a fresh clone, timing group of the sign-off
     - +2.9
     - 0
     - +10.1
     - 0
     - 0
     - same layout as B13
     - ``r_bank_repeat.rst``
   * - B15
     - ild_lane_bank
     - routed, corrected budgets, entry at 850 ps
     - -1.0
     - -0.002
     - +7.2
     - 10
     - 0
     - 
     - ``r_budget_layouts.rst``
   * - B16
     - ild_lane_bank
     - routed, corrected budgets, entry at 730 ps
     - +16.0
     - 0
     - +9.1
     - 3
     - 0
     - 
     - ``r_budget_layouts.rst``
   * - Q10
     - ild_queue
     - routed, spare bits written as 0
     - +14.1
     - 0
     - +6.7
     - 154
     - 0
     - 3,413 (59%)
     - ``r_budget_layouts.rst``
   * - Q11
     - ild_queue
     - detailed route not closed, spare bits as 0 and corrected budgets
     - n/t
     - n/t
     - n/t
     - 891
     - 116
     - 
     - ``r_budget_layouts.rst``
   * - Q12
     - ild_queue
     - routed, corrected budgets
     - +22.6
     - 0
     - +11.5
     - 237
     - 0
     - 3,402 (59%)
     - ``r_budget_layouts.rst``
   * - T5
     - ild_top
     - routed on B16 and Q12
     - -1.0
     - -0.002
     - +9.1
     - 20
     - 0
     - 48,914 (84%)
     - ``r_budget_layouts.rst``
   * - V1
     - all, release build of ``e16efc0``
     - GDS and full sign-off of every level, release bars
     - bank +14.4, queue +14.4, top +14.6
     - 0
     - bank +10.1, queue +12.7, top +10.6
     - bank 3, queue 3, top 28 (global route)
     - 0
     - same layouts as B13, Q9 and T4
     - ``r_release_1.rst``
   * - B17
     - ild_lane_bank
     - routed, the budgets of its sign-off, ``scan_in`` hold budget -25 ps
     - +20.5
     - 0
     - +6.5
     - 0
     - 0
     - 
     - ``r_release_2.rst``
   * - Q13
     - ild_queue
     - routed, the budgets of its sign-off
     - +22.6
     - 0
     - +11.5
     - 237
     - 0
     - 
     - ``r_queue_congestion.rst``
   * - Q14
     - ild_queue
     - global route, density capped beside the register files' pins
     - n/t
     - n/t
     - n/t
     - 188
     - n/r
     - 
     - ``r_queue_congestion.rst``
   * - Q15
     - ild_queue
     - routed, hold padding moved above its own register file
     - +20.9
     - 0
     - +10.7
     - 0
     - 0
     - 
     - ``r_queue_congestion.rst``
   * - T6
     - ild_top
     - routed on B17 and Q13, flow of run T5
     - -9.2
     - n/c
     - +8.0
     - n/c
     - 0
     - 
     - ``r_top_hold.rst``
   * - T7 to T10
     - ild_top
     - routed on B17 and Q13, trials of the clock balance and the reference
     - -9.3 to +26.6
     - n/c
     - -1.2 to +4.8
     - n/c
     - 0
     - 
     - ``r_top_hold.rst``
   * - T11
     - ild_top
     - routed on B17 and Q15, tree balanced again on the global routes
     - +22.6
     - 0
     - +8.7
     - 35
     - 0
     - 
     - ``r_top_hold.rst``
   * - B18
     - ild_lane_bank
     - routed, budgets with margins
     - +12.9
     - 0
     - +10.7
     - 0
     - 0
     - 
     - ``r_release_2.rst``
   * - Q16
     - ild_queue
     - routed, budgets with margins; one byte-mask slew over its limit
     - +15.3
     - 0
     - +12.7
     - 0
     - 0
     - 
     - ``r_release_2.rst``
   * - T12
     - ild_top
     - routed on B18 and Q16
     - +28.0
     - 0
     - -6.6
     - 29
     - 0
     - 
     - ``r_top_hold.rst``
   * - T13
     - ild_top
     - T12 with hold repair on the routed layout
     - +28.0
     - 0
     - +12.1
     - 29
     - 0
     - 
     - ``r_top_hold.rst``
   * - Q17
     - ild_queue
     - routed, byte-mask hold buffers sized up
     - +18.2
     - 0
     - +12.6
     - 0
     - 0
     - 3,474 (60%)
     - ``r_release_2.rst``
   * - T14
     - ild_top
     - routed on B18 and Q17
     - +14.9
     - 0
     - +12.0
     - 27
     - 0
     - 
     - ``r_top_hold.rst``
   * - B19
     - ild_lane_bank
     - routed, ``scan_in`` hold budget -55 ps, reset 400 ps
     - +9.7
     - 0
     - +11.0
     - 0
     - 0
     - 5,723 (64%)
     - ``r_release_2.rst``
   * - T15
     - ild_top
     - routed on B19 and Q17
     - +48.5
     - 0
     - +12.0
     - 31
     - 0
     - 48,732 (83%)
     - ``r_release_2.rst``
   * - B20
     - ild_lane_bank
     - routed, look-ahead budget 600 ps; one port without its buffer
     - +22.7
     - 0
     - +12.0
     - 0
     - 0
     - 5,729 (64%)
     - ``r_top_hold.rst``
   * - Q18
     - ild_queue
     - routed, wider ``dec_ready``, ``scan_in`` and ``scan_out`` budgets
     - +16.9
     - 0
     - +9.9
     - 0
     - 0
     - 3,482 (60%)
     - ``r_top_hold.rst``
   * - T16
     - ild_top
     - routed on B20 and Q18
     - -256.3
     - n/c
     - +12.2
     - 26
     - 0
     - 48,873 (84%)
     - ``r_top_hold.rst``
   * - T17
     - ild_top
     - routed on B20 and Q18, balance judged by slack
     - +22.6
     - 0
     - +12.0
     - 26
     - 0
     - 
     - ``r_top_hold.rst``
   * - V2
     - all, release build of ``8c1b68a``
     - GDS and full sign-off of every level, release bars
     - bank +16.2, queue +22.3, top +51.5
     - 0
     - bank +10.5, queue +11.6, top +11.6
     - bank 0, queue 0, top 31 (global route)
     - 0
     - same layouts as B19, Q17 and T15
     - ``r_release_2.rst``
   * - T18
     - ild_top
     - routed on B19 and Q17, repaired on views with input hold at the budgets
     - +23.3
     - 0
     - +12.0
     - 59
     - 0
     - 48,774 (83%)
     - ``r_budget_views.rst``
   * - Q19
     - ild_queue
     - routed, ``scan_out`` setup budget 380 ps
     - +14.4
     - 0
     - +13.4
     - n/c
     - 0
     - n/c
     - ``r_budget_views.rst``
   * - T19
     - ild_top
     - routed on B19 and Q19, views with input hold at the budgets
     - +10.4
     - 0
     - +11.7
     - n/c
     - 0
     - n/c
     - ``r_budget_views.rst``
   * - T20
     - ild_top
     - routed on B19 and Q19, views with input setup and hold at the budgets
     - +16.9
     - 0
     - +9.4
     - n/c
     - 0
     - n/c
     - ``r_budget_views.rst``
   * - Q20
     - ild_queue
     - routed, byte-mask buffers sized up after global route too
     - +13.0
     - 0
     - +13.4
     - 1
     - 0
     - 3,486 (60%)
     - ``r_budget_views.rst``
   * - T21
     - ild_top
     - routed on B19 and Q20, views with input setup and hold at the budgets
     - +27.9
     - 0
     - +12.0
     - 49
     - 0
     - 48,814 (84%)
     - ``r_budget_views.rst``
   * - T22
     - ild_top
     - routed on B19 and Q20, views with outputs' late arcs at the budgets too
     - +3.6
     - 0
     - +12.0
     - 40
     - 0
     - 48,808 (84%)
     - ``r_budget_views.rst``
   * - V3
     - all, build of ``d5ed176``
     - GDS and full sign-off of every level; release bars not run
     - bank +16.2, queue +16.0, top +15.7
     - 0
     - bank +10.5, queue +12.8, top +11.2
     - bank 0, queue 1, top 36 (global route)
     - 0
     - same layouts as B19, Q20 and T22
     - ``r_release_3.rst``
   * - V4
     - all, release build of ``7d95adb``
     - GDS and full sign-off of every level, release bars
     - bank +16.2, queue +16.0, top +15.7
     - 0
     - bank +10.5, queue +12.8, top +11.2
     - bank 0, queue 1, top 36 (global route)
     - 0
     - same layouts as B19, Q20 and T22
     - ``r_release_3.rst``
   * - Q21
     - ild_queue
     - routed, input hold budgets from the earliest arrivals less 14 ps
     - +22.9
     - 0
     - +7.4
     - 1
     - 0
     - 3,343 (58%)
     - ``r_queue_hold_budgets.rst``
   * - T23
     - ild_top
     - routed on B19 and Q21
     - +9.7 (flat)
     - 0
     - +11.0 (flat)
     - n/c
     - n/c
     - 48,777 (83%)
     - ``r_queue_hold_budgets.rst``
   * - Q22
     - ild_queue
     - routed, ``redirect_valid`` and ``scan_in`` back at 0 and -10 ps
     - +17.1
     - 0
     - +13.6
     - 2
     - 0
     - 3,392 (59%)
     - ``r_queue_hold_budgets.rst``
   * - T24
     - ild_top
     - routed on B19 and Q22
     - -28.4 (flat)
     - -0.070
     - +11.0 (flat)
     - n/c
     - 0
     - 48,947 (84%)
     - ``r_queue_hold_budgets.rst``
   * - K1
     - all
     - cell breakdown of the release 1.1 build
     - n/t
     - n/t
     - n/t
     - n/r
     - n/r
     - 192,814 cells placed
     - ``cell_breakdown_v11.rst``
   * - S3
     - ild_lane_bank
     - synthesis, end codes and stores of 8 and 7
     - n/t
     - n/t
     - n/t
     - n/r
     - n/r
     - 3,517.2, 24,397 cells
     - ``r_area_recovery.rst``
   * - T25
     - ild_top
     - routed on B19 and Q20, noise cures off
     - +22.3
     - 0
     - +11.4
     - n/c
     - 0
     - 28,102 cells
     - ``r_area_recovery.rst``
   * - C1
     - ild_top
     - routed on SLVT partition trees
     - -47.1
     - n/c
     - +12.1
     - n/c
     - 0
     - 3,967 hold buffers
     - ``r_clock_insertion.rst``
   * - C2
     - ild_top
     - routed, SLVT trees at every level
     - -3.4
     - n/c
     - +12.1
     - n/c
     - 0
     - 3,399 hold buffers
     - ``r_clock_insertion.rst``
   * - Q23
     - ild_queue
     - routed, banks of 83.70 um, release 1.1 budgets
     - n/c
     - n/c
     - n/c
     - 856
     - 917
     - n/c
     - ``r_area_recovery.rst``
   * - Q24
     - ild_queue
     - routed, banks 89.964 um wide
     - n/c
     - n/c
     - n/c
     - 7
     - 0
     - n/c
     - ``r_area_recovery.rst``
   * - Q25
     - ild_queue
     - routed, banks of 83.70 um, raised hold budgets
     - n/c
     - n/c
     - n/c
     - 105
     - 0
     - n/c
     - ``r_area_recovery.rst``
   * - Q26
     - ild_queue
     - routed, banks 86.94 um wide
     - n/c
     - n/c
     - n/c
     - 361
     - 86
     - n/c
     - ``r_area_recovery.rst``
   * - C3
     - ild_top
     - routed, queue clock pin trimmed
     - n/c
     - n/c
     - n/c
     - n/c
     - 0
     - 3,805 hold buffers
     - ``r_clock_retrim.rst``
   * - C4
     - ild_top
     - routed, bank clock pins trimmed
     - n/c
     - n/c
     - n/c
     - n/c
     - 0
     - 3,109 hold buffers
     - ``r_clock_retrim.rst``
   * - B21
     - ild_lane_bank
     - routed, release 1.2
     - +21.4
     - 0
     - +9.0
     - 0
     - 0
     - 4,201.1 (61.8% placed)
     - ``r_release_4.rst``
   * - Q27
     - ild_queue
     - routed, release 1.2 (run C5)
     - +21.6
     - 0
     - +11.5
     - 0
     - 0
     - 1,689.7 (55.9% placed)
     - ``r_release_4.rst``
   * - T27
     - ild_top
     - routed, release 1.2 (run C5)
     - +30.8
     - 0
     - +10.3
     - 75
     - 0
     - 3,452.0, 2,808 hold buffers
     - ``r_release_4.rst``
   * - V5
     - all
     - first release 1.2 build, of commit ``966f231``; the top failed its record check
     - +21.3 (flat)
     - 0
     - +10.3 (flat)
     - n/c
     - 0
     - 149,564 cells placed
     - ``r_release_4.rst``
   * - V6
     - all
     - release 1.2 build of commit ``e2cd159``
     - +21.3 (flat)
     - 0
     - +10.3 (flat)
     - n/c
     - 0
     - 149,564 cells placed
     - ``r_release_4.rst``
   * - P1
     - lane bank
     - placement of the gated RTL on release 1.2's 83.70 um outline
     - n/c
     - 0
     - n/c
     - n/c
     - n/c
     - 3,618 um2 of cells, 54%
     - ``r_power_gating.rst``
   * - B22
     - lane bank
     - routed on 78.57 um, gates copied at the clock tree
     - +14.2 (SS)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - electrical item failed, 8.08 mW
     - ``r_power_gating.rst``
   * - B23
     - lane bank
     - gates copied at placement, port buffers held
     - +16.6 (SS)
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 8.07 mW
     - ``r_power_gating.rst``
   * - B24
     - lane bank
     - gates sized by repair, store entries as own registers
     - +18.6 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 24,139 cells placed, 8.16 mW
     - ``r_power_gating.rst``
   * - Q28
     - queue
     - B1 gated, global route
     - n/c
     - n/c
     - n/c
     - 21% of the die over 100%
     - n/c
     - 173,183 um placed wire
     - ``r_power_gating.rst``
   * - Q29
     - queue
     - without the B1 gate, release 1.2 strip
     - +24.1 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - 0
     - 142,010 um placed wire
     - ``r_power_gating.rst``
   * - Q30
     - queue
     - release 1.3 strip, gates copied at the clock tree
     - +27.0 (SS)
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 106.56 mW
     - ``r_power_gating.rst``
   * - Q31
     - queue
     - gates copied at placement and sized by repair
     - +18.6 (SS)
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 12,583 cells placed, 106.64 mW
     - ``r_power_gating.rst``
   * - T28
     - top
     - gates on ``dispatch``
     - -32.4 (flow)
     - -0.089
     - +12.0 (flow)
     - 0
     - n/c
     - n/c
     - ``r_power_gating.rst``
   * - T29
     - top
     - gates on the capture head valid bit
     - +17.6 (flow)
     - 0
     - +12.1 (flow)
     - 0
     - n/c
     - a bank +20.5 ps off the mean at SS
     - ``r_power_gating.rst``
   * - T30
     - top
     - on runs B24 and Q31
     - -568.3 (flow)
     - n/c
     - +11.5 (flow)
     - 0
     - n/c
     - hold buffer at the queue's middle
     - ``r_power_gating.rst``
   * - T31
     - top
     - routed hold repair beside the pin
     - +32.5 (flow)
     - 0
     - +11.5 (flow)
     - 0
     - 0
     - 4,441 hold buffers
     - ``r_power_gating.rst``
   * - T31x
     - top
     - tree with ``-max_skew 15``
     - +22.6 (flow)
     - 0
     - +11.5 (flow)
     - 0
     - n/c
     - 4,798 hold buffers, not taken
     - ``r_power_gating.rst``
   * - T32
     - top
     - carry opcode words packed
     - +45.3 (SS)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 26,884 cells placed, 5,150 hold buffers
     - ``r_power_gating.rst``
   * - V7
     - all
     - release 1.3 build of commit ``746c8ec``
     - +14.7 (flat)
     - 0
     - +9.4 (flat)
     - n/c
     - 0
     - 136,023 cells placed
     - ``r_release_5.rst``
   * - H1
     - all
     - hold buffers by cause on runs B24, Q31 and T32
     - n/t
     - n/t
     - +13.3, +13.5, +12.6 (FF, least of the buffered endpoints)
     - n/r
     - n/r
     - 1,862, 1,084 and 5,150 hold buffers
     - ``hold_causes_v13.rst``
   * - M1
     - all, layouts of V6 and V7
     - hold margin derived from the last repair estimate against extraction
     - n/t
     - n/t
     - margins to use: bank 13, queue 16, top 7 (routed repair)
     - n/r
     - n/r
     - n/c
     - ``hold_margin.rst``
   * - B25
     - lane bank
     - chains by leaf, delay cells
     - +12.0 (SS)
     - 0
     - +11.5 (FF)
     - 0
     - n/c
     - 742 hold buffers
     - ``r_hold_recovery.rst``
   * - B26
     - lane bank
     - tree with ``-max_skew 8``
     - +19.1 (SS)
     - 0
     - +12.3 (FF)
     - 0
     - n/c
     - 551 hold buffers, 8.48 mW, not taken
     - ``r_hold_recovery.rst``
   * - B27
     - lane bank
     - balance on the global routes
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 672 hold buffers, not taken
     - ``r_hold_recovery.rst``
   * - B28
     - lane bank
     - balance after the tree
     - n/c
     - n/c
     - n/c
     - n/r
     - n/r
     - round undone
     - ``r_hold_recovery.rst``
   * - B29
     - lane bank
     - leaf drivers sized at placement
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 639 hold buffers, not taken
     - ``r_hold_recovery.rst``
   * - B30
     - lane bank
     - leaf drivers sized at global route
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 706 hold buffers, not taken
     - ``r_hold_recovery.rst``
   * - B31
     - lane bank
     - hold margin 13 ps
     - +7.9 (SS)
     - 0
     - +9.9 (FF)
     - 0
     - n/c
     - 711 hold buffers, not taken
     - ``r_hold_recovery.rst``
   * - B32
     - lane bank
     - tree with ``-max_skew 15``
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 604 hold buffers, not taken
     - ``r_hold_recovery.rst``
   * - B33
     - lane bank
     - run B25 again
     - +12.0 (SS)
     - 0
     - +11.5 (FF)
     - 0
     - n/c
     - 742 hold buffers, 8.10 mW
     - ``r_hold_recovery.rst``
   * - Q32
     - queue
     - chains, delay cells, ``-max_skew 8``
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 1,112 hold buffers, not taken
     - ``r_hold_recovery.rst``
   * - Q33
     - queue
     - chains, delay cells
     - +17.6 (SS)
     - 0
     - +11.5 (FF)
     - 0
     - n/c
     - 1,028 hold buffers
     - ``r_hold_recovery.rst``
   * - Q34
     - queue
     - hold margin 15 ps
     - +18.9 (SS)
     - 0
     - +11.8 (FF)
     - 0
     - n/c
     - 990 hold buffers, 106.65 mW
     - ``r_hold_recovery.rst``
   * - T33
     - top
     - chains twice, delay cells
     - +42.5 (SS)
     - 0
     - +12.0 (FF)
     - 0
     - n/c
     - 2,639 hold buffers
     - ``r_hold_recovery.rst``
   * - T34
     - top
     - on runs B31 and Q34
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 1,727 hold buffers, trim check fails
     - ``r_hold_recovery.rst``
   * - T35
     - top
     - trims at -13 ps
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 1,894 hold buffers, budget table fails
     - ``r_hold_recovery.rst``
   * - T36
     - top
     - on runs B33 and Q34
     - n/c
     - n/c
     - n/c
     - 0
     - n/c
     - 2,115 hold buffers, trim check fails
     - ``r_hold_recovery.rst``
   * - T37
     - top
     - trims at -20 ps
     - +48.9 (SS)
     - 0
     - +8.1 (FF)
     - 0
     - n/c
     - 2,242 hold buffers
     - ``r_hold_recovery.rst``
   * - Q35
     - queue
     - hold margin 16 ps
     - n/c
     - 0
     - n/c
     - 0
     - n/c
     - 943 hold buffers
     - ``r_hold_recovery.rst``
   * - T38
     - top
     - no chain ends on a synchronizer's first stage
     - n/c
     - 0
     - n/c
     - 0
     - n/c
     - 1,970 hold buffers, budget table fails
     - ``r_hold_recovery.rst``
   * - T39
     - top
     - on runs B33 and Q35
     - n/c
     - 0
     - n/c
     - 0
     - n/c
     - 2,609 hold buffers
     - ``r_hold_recovery.rst``
   * - V8
     - all
     - release 1.4 build of commit ``d5f2c55``
     - +19.9 (flat)
     - 0
     - +11.4 (flat)
     - n/c
     - 0
     - 128,056 cells placed
     - ``r_release_6.rst``
   * - M2
     - all, layouts of V8
     - hold margin of the banks' registered outputs traced to its terms
     - n/t
     - n/t
     - least margin +3.9 at FF (``u_bank3/wr_data[104]``), unchanged
     - n/r
     - n/r
     - n/c
     - ``budget_margin.rst``
   * - X1
     - top, ECO on T39
     - new cells at the mean of their connections, gates drive 32 registers
     - -319.2 (estimated)
     - n/c
     - -65.5 (estimated)
     - n/r
     - n/r
     - n/r
     - ``r_eco_counters.rst``
   * - X2
     - top, ECO on T39
     - leaf buffers, scan link buffers, SLVT swap
     - +6.2 (estimated)
     - n/c
     - +6.7 (estimated)
     - 4,936
     - 12,118 (router)
     - 307,175 um wire
     - ``r_eco_counters.rst``
   * - X3
     - top, ECO on T39
     - new cells padded by 2 sites
     - +14.1 (estimated)
     - n/c
     - +6.7 (estimated)
     - 1,839
     - 124 (router)
     - 313,262 um wire
     - ``r_eco_counters.rst``
   * - X4
     - top, ECO on T39
     - padding 4, densities 0.5 to 1.0, routability
     - +12.3 (estimated)
     - n/c
     - n/t
     - 1,839 to 2,185
     - n/r
     - n/c
     - ``r_eco_counters.rst``
   * - X5
     - top, ECO on T39
     - global placement around locked start cells
     - -82.0 (SS)
     - n/c
     - +8.6 (FF)
     - 331
     - 0 (router)
     - 292,101 um wire
     - ``r_eco_counters.rst``
   * - X6
     - top, ECO on T39
     - electrical repair of the new nets
     - -42.8 (SS)
     - n/c
     - +9.5 (FF)
     - 344
     - 0 (router)
     - 291,794 um wire
     - ``r_eco_counters.rst``
   * - X7
     - top, ECO on T39
     - SLVT swap reaches the new registers
     - -52.2 (SS)
     - n/c
     - +10.4 (FF)
     - 378
     - 0 (router)
     - 292,289 um wire
     - ``r_eco_counters.rst``
   * - X8
     - top, ECO on T39
     - counters in the west corner, buffered joins, routed repair
     - +20.6 (SS)
     - n/c
     - +6.2 (FF)
     - 217
     - 0 (router)
     - 295,659 um wire
     - ``r_eco_counters.rst``
   * - X9
     - top, ECO on T39
     - new gates on the gates' leaf through one buffer
     - +33.5 (SS)
     - n/c
     - +8.6 (FF)
     - 265
     - 0 (router)
     - 296,173 um wire
     - ``r_eco_counters.rst``
   * - V9
     - all
     - release 1.5 build of commit ``e199001``
     - +19.9 (flat)
     - 0
     - +11.4 (flat)
     - n/c
     - 0
     - 128,471 cells placed
     - ``r_release_7.rst``
   * - B34
     - ild_lane_bank
     - routed, z immediate repaired
     - +12.7
     - 0
     - +10.8
     - 0
     - 0
     - 3,705, 22,888 cells
     - ``r_repair_151.rst``
   * - T40
     - top
     - routed from the RTL with the counters and register repairs, on B34 and Q35
     - +48.0
     - 0
     - +10.5
     - 0
     - 0
     - 2,434 hold buffers, 24,399 cells
     - ``r_repair_151.rst``
   * - V10
     - all
     - build of commit ``74c368a``, lock not read
     - +14.6 (flat)
     - 0
     - +10.3 (flat)
     - n/c
     - 0
     - 128,481 cells placed
     - ``r_release_8.rst``
   * - V11
     - all
     - release 1.5.1 build of commit ``da173af``
     - +14.6 (flat)
     - 0
     - +10.3 (flat)
     - n/c
     - 0
     - 128,481 cells placed
     - ``r_release_8.rst``
   * - B35
     - ild_lane_bank
     - routed, setup repaired before the late entry-port clocks are picked
     - +20.0
     - 0
     - +9.7
     - 0
     - 0
     - 3,706, 22,899 cells
     - ``r_repair_152.rst``
   * - T41
     - top
     - routed from the RTL with the APB release repair, on B35 and Q35
     - +35.9
     - 0
     - +10.9
     - 0
     - 0
     - budget table -9.3 ps, not taken
     - ``r_repair_152.rst``
   * - T42
     - top
     - T41 with the routed hold repair padding bank outputs for their budget margin
     - +35.9
     - 0
     - +10.9
     - 0
     - 0
     - 2,553 hold buffers, 24,532 cells
     - ``r_repair_152.rst``
   * - V12
     - all
     - release 1.5.2 build of commit ``da233cb``
     - +16.4 (flat)
     - 0
     - +10.7 (flat)
     - n/c
     - 0
     - 128,658 cells placed
     - ``r_release_9.rst``

Run P4 left the lane bank as P3 placed it, because its netlist and scripts did
not change. Run B13 rebuilt the lane bank from an empty build folder and gave
the same layout as B12. The queue's first strip overflowed because it left no
rows beside the macros (run Q6); runs Q7 to Q9 route a narrower strip with a
routing band above the core. Runs F1 and F2 time the routed top flat with both
partitions, in both modes at SS and FF. Run B14 rebuilt run B13's layout byte for
byte from a fresh clone, and runs B15 to T5 tried layouts on the corrected port
budgets. Run V1 is the release build: every level from a fresh clone, signed off
against the corrected budgets. Runs B17 to T17 rebuilt every level on the budgets
that its sign-off reads, with the queue's congestion, the top's hold buffers and
the budgets' margins mended on the way; "n/c" means not counted. Run V2 is the
first release 1.1 build, of runs B19, Q17 and T15. Runs T18 to T22 repair the
top against the partitions' budgets on its global routes, on the layouts of
run V2 and on a queue with a wider ``scan_out`` budget; their setup slack is
read on the views at the budgets. Run V3 built them from a clone and failed
only the top's record check, and run V4 is the release build of release 1.1.
Runs Q21 to T24 take the queue's input hold budgets from the earliest
arrivals of run V4, and rebuild the top on each queue. Rebuilt with four
threads on the release budgets, the queue and the top gave runs Q20 and T22
byte for byte. Runs C3 to C5 trim the partitions' clock pins after the
top's clock balance on the global routes and set three queue budgets from the
release 1.2 top (``r_clock_retrim.rst``). Run K1 counts the cells of release 1.1 by
cause. Runs S3 to Q26 try the levers of release 1.2's area recovery one at a
time: the lane bank's RTL, the top's repair settings, SLVT clock trees and the
outline (``r_area_recovery.rst``). Runs B21, Q27 and T27 are the release 1.2
layouts. Run V5 built them from a clone of the first release 1.2 commit and
failed the top's record check, and run V6 is the release build of release
1.2, which rebuilt them byte for byte. Runs P1 to T32 gate the clocks of release 1.3 and
redraw the outline from the gated bank (``r_power_gating.rst``); runs B24, Q31
and T32 are the release 1.3 layouts, and run V7 is the release build of
release 1.3, which rebuilt them byte for byte. Run H1 sorts the hold buffers of
runs B24, Q31 and T32 by cause at every level (``hold_causes_v13.rst``), and run
M1 derives each level's hold margin on the layouts of runs V6 and V7
(``hold_margin.rst``). Runs B25 to T39 take the hold
buffers of release 1.3 out of the layout with the RTL unchanged
(``r_hold_recovery.rst``); runs B33, Q35 and T39 are the release 1.4 layouts. Run V8 is the release build of release 1.4,
which rebuilt them byte for byte (``r_release_6.rst``). Run M2 traces the budget table's
least margin, the hold of the banks' registered outputs into the queue, on the
layouts of run V8 (``budget_margin.rst``). Runs X1 to X9 add the parity error counters of
release 1.5 to the routed top of run T39 as a functional ECO, and run X9 is
the ECO'd top (``r_eco_counters.rst``). Their setup and hold are the ECO
stage's final report at SS and FF, or its estimate on the placement where so
marked, and the DRC column gives the router's violations. Run V9 is the
release build of release 1.5, which rebuilt runs B33, Q35, T39 and X9 byte for
byte (``r_release_7.rst``). Runs B34 and T40 are the lane bank and the top of
release 1.5.1, laid out from the repaired RTL, which holds the counters, with
the queue's run Q35 (``r_repair_151.rst``). Run V10 built them from a clone of
commit ``74c368a`` with no locked limits beside it, and run V11 is the
release build of release 1.5.1, which rebuilt them byte for byte
(``r_release_8.rst``). Runs B35, T41 and T42 are the lane bank and the tops of
release 1.5.2 (``r_repair_152.rst``), and runs B35, Q35 and T42 its layouts.
Run V12 is the release build of release 1.5.2 (``r_release_9.rst``).
