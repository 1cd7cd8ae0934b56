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

# Size up the byte mask buffers that the repair on the global routes added, as after
# the tree. One such BUFx2 read 0.43 ns of slew once extracted.
global_route -start_incremental
source [file join [file dirname [info script]] mask_buffers_ild_queue.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
