# Top global route hooks

# Lower the reserve of the horizontal layers from the platform's 25% to 15%. The north
# strip carries the look-ahead buses between mates and the capture rows under the fetch
# ports on M2, M4 and M6 alone, and there the reserve left it one or two tracks short on
# each edge.
if {![info exists ::top_route_hook]} {
  set ::top_route_hook pre
  foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.15
  }
  return
}

# Balance the clock tree again on the global routes. The tree is balanced on placement
# estimates, and its long trunk wires then route slower on some branches than on
# others. The branches of the fetch capture gates stood up to 90 ps apart on the
# global routes, against 13 ps on the estimates, and the repair padded every fetch
# input for the latest of them.
source $::env(TOP_CLOCK_BALANCE_TCL)
estimate_parasitics -global_routing

# Read the constraints again, so that port budgets count from the mean clock arrival
# on the global routes. The reference register picked after the clock tree stood 9 to
# 20 ps before the mean there, and the repair padded every port path for it.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing

# Repair limits, then setup and hold, at both corners
source $::env(TOP_REPAIR_SETTINGS_TCL)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
repair_timing -setup {*}$margins -repair_tns 100 -verbose
repair_timing -hold {*}$margins -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report timing and limits on the global routes, after the repair
puts "Top global route: timing after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_design_area
