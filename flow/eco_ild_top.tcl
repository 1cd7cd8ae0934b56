# Top hold repair on the routed layout

# Extract the routed wires and read the constraints as the sign-off does. The clock
# skew between scan neighbours on different branches comes out up to 18 ps worse
# than on the global routes, and a shift path from one flop's output straight into
# the next one's scan input has no logic to absorb it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(TOP_ECO_CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
puts "Top hold repair after routing: timing before"
report_worst_slack -min
report_worst_slack -max

# Lock the placed cells, so that only the new buffers move
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

# Put a hold buffer at each endpoint under the hold margin whose setup slack can take
# its delay, then place the new buffers
set margin $::env(TOP_ECO_HOLD_MARGIN)
set dbu [$block getDbUnitsPerMicron]
set added 0
global_route -start_incremental
set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set pin [$path endpoint]
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup < 60} {
    puts "Top hold repair after routing: $name left as it is, setup slack [format %.1f $setup] ps"
    continue
  }
  # Put the buffer beside a partition's pin, not at the middle of the partition
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  }
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  # A delay cell takes over 100 ps at SS where it drives a partition's pin, so a
  # path with less setup slack than 150 ps gets a plain buffer
  set cell HB1xp67_ASAP7_75t_R
  if {$setup < 150} {
    set cell BUFx2_ASAP7_75t_R
  }
  incr added
  insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
    -buffer_name hold_eco_$added -net_name hold_eco_net_$added
  puts "Top hold repair after routing: $name, hold slack [format %.1f $hold] ps, buffer hold_eco_$added"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route again every net that reaches a new buffer
set new_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Top hold repair after routing: [llength $new_cells] buffers added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

# Report timing on the new wires
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(TOP_ECO_CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
puts "Top hold repair after routing: timing after"
report_worst_slack -min
report_worst_slack -max
