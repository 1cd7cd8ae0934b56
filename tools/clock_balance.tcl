# Clock tree balance on the global routes

# Even out the tree by skew alone, within the level's limit where it gives one, and
# route the nets that it changed again
set balance_args {}
if {[info exists ::env(CLOCK_BALANCE_SKEW)]} {
  lappend balance_args -max_skew $::env(CLOCK_BALANCE_SKEW)
}
global_route -start_incremental
repair_clock_tree -no_timing {*}$balance_args
detailed_placement
global_route -end_incremental
