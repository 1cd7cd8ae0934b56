# Queue global route hooks, sourced before and after the route

# The derated capacity is what the detailed router fills here: at the platform's 25%
# reserve the route ends 1,300 tracks over it above the macro sets, and the detailed
# router still routes those edges clean. Keep 10% of the horizontal layers in reserve.
if {![info exists ::queue_route_hook]} {
  set ::queue_route_hook pre
  set_global_routing_layer_adjustment M2 0.10
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M6 0.10
  return
}

# Repair limits, then setup, then hold with the delay cells
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
global_route -start_incremental
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold {*}$margins -repair_tns 100 -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)

# Size up the byte mask buffers that the repair on the global routes added, as after
# the tree. One such BUFx2 read 0.43 ns of slew once extracted.
source [file join [file dirname [info script]] mask_buffers_ild_queue.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# Timing at global route
puts "Queue global route: timing after repair"
report_tns
report_wns
report_worst_slack -min
report_design_area
