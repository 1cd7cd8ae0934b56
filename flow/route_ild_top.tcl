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

# Report timing and limits on the global routes, after the flow's repair
puts "Top global route: timing after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_design_area
