# Lane bank global route hooks, sourced before the route and after it

# Before the route: the vertical layers carry the 110 entry and exit-map nets from the
# south-east pins into the rows above them, which placement left 95% full, and there
# the platform's 25% reserve leaves one to four tracks short, though the detailed router
# routes that corner clean. Keep 20% of M3 and M5 in reserve.
if {![info exists ::bank_route_hook]} {
  set ::bank_route_hook pre
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M5 0.20
  return
}

# Late entry-port registers, the loads of the late clock leaves
set late_flops {}
foreach leaf [get_cells bank_late_leaf_*] {
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==output"]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lappend late_flops [get_cells -of_objects $pin]
  }
}

# Repair limits, then setup with the late registers locked and hold with them free,
# so that hold buffers can stand at their D pins. Hold repair may take the delay cells.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
global_route -start_incremental
set_dont_touch $late_flops
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_touch $late_flops
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold {*}$margins -repair_tns 100 -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
set_dont_touch $late_flops
estimate_parasitics -global_routing

# Timing at global route
puts "Bank global route: [llength $late_flops] late registers"
report_tns
report_wns
report_worst_slack -min
report_design_area
