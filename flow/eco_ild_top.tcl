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

# Pad the bank outputs that reach a queue input through the top's wires and buffers
# where flat timing would read less hold slack than the bank alone reads against its
# budget. That margin is the slack at the queue pin here, where the queue's view
# stands at its budget, plus the queue's own slack at that input, less the bank's own
# slack at its output, both at FF from the partitions' port timing. The top's other
# repairs meet the queue's budget alone, which leaves this margin to the clock offset
# between the partitions' pins.
proc read_hold_slacks {path} {
  set slacks [dict create]
  set handle [open $path]
  gets $handle header
  set columns [split $header "\t"]
  set port_column [lsearch -exact $columns port]
  set hold_column [lsearch -exact $columns hold_ps]
  if {$port_column < 0 || $hold_column < 0} {
    error "$path has no port or hold_ps column"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    set hold [lindex $fields $hold_column]
    if {$hold ne "none"} {
      dict set slacks [lindex $fields $port_column] $hold
    }
  }
  close $handle
  return $slacks
}
set bank_slacks [read_hold_slacks $::env(TOP_BUDGET_VIEWS)/ild_lane_bank_FF.tsv]
set queue_slacks [read_hold_slacks $::env(TOP_BUDGET_VIEWS)/ild_queue_FF.tsv]
set guard $::env(TOP_ECO_BUDGET_MARGIN)
set budget_pads 0
foreach bank_pin [get_pins u_bank*/*] {
  set port [get_property $bank_pin lib_pin_name]
  if {[get_property $bank_pin direction] ne "output" || ![dict exists $bank_slacks $port]} {
    continue
  }
  set nets [list [get_nets -of_objects $bank_pin]]
  set queue_pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[string match u_queue/* [get_full_name $load]]} {
        lappend queue_pins $load
      } elseif {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  foreach pin $queue_pins {
    set queue_port [get_property $pin lib_pin_name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![dict exists $queue_slacks $queue_port] || $hold eq "INF"
        || [string match hold_eco_net_* [get_full_name [get_nets -of_objects $pin]]]} {
      continue
    }
    set margin [expr {$hold + [dict get $queue_slacks $queue_port] - [dict get $bank_slacks $port]}]
    if {$margin >= $guard} {
      continue
    }
    if {$setup < 60} {
      puts "Top hold repair after routing: [get_full_name $pin] left as it is, budget margin [format %.1f $margin] ps, setup slack [format %.1f $setup] ps"
      continue
    }
    set cell HB1xp67_ASAP7_75t_R
    if {$setup < 150} {
      set cell BUFx2_ASAP7_75t_R
    }
    set inst [$block findInst u_queue]
    set box [[$inst findITerm $queue_port] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr added
    incr budget_pads
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name hold_eco_$added -net_name hold_eco_net_$added
    puts "Top hold repair after routing: [get_full_name $bank_pin] to [get_full_name $pin], budget margin [format %.1f $margin] ps, buffer hold_eco_$added"
  }
}
puts "Top hold repair after routing: $budget_pads bank outputs padded for their budget margin"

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
