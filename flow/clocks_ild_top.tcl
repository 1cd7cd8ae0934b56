# Top clock arrivals of one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source $::env(FLOW_DIR)/clock_views_ild_top.tcl

# Take the top's own registers, without the partitions
set partitions [get_cells -quiet {u_bank0 u_bank1 u_bank2 u_bank3 u_queue}]
if {[llength $partitions] != 5} {
  utl::error FLW 934 "Expected four banks and the queue, found [llength $partitions]"
}
set partition_names [lmap cell $partitions {get_full_name $cell}]
proc own_pins {pins} {
  global partition_names
  set own {}
  foreach pin $pins {
    if {[get_full_name [get_cells -of_objects $pin]] ni $partition_names} {
      lappend own $pin
    }
  }
  return $own
}

# Find the registers on port paths, the loads of inputs and the drivers of outputs
set port_cells [dict create]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {rst_n presetn scan_en test_mode}]]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

puts "Clock arrivals of ild_top at corner $::env(CLOCK_CORNER) (late rise, ps)"
puts [format "%-10s %-26s %6s %8s %8s %8s %8s" clock sinks count mean least greatest spread]
foreach clock {core_clk apb_clk} {
  set pins [own_pins [all_registers -clock $clock -clock_pins]]
  set port_pins {}
  foreach pin $pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  foreach {label group} [list "top registers" $pins "top port registers" $port_pins] {
    lassign [arrival_stats $group] count mean least greatest
    puts [format "%-10s %-26s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label $count $mean $least $greatest \
      [expr {$greatest - $least}]]
    set ::clock_mean($clock,$label) $mean
  }
  set farthest 0.0
  foreach pin $port_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $::clock_mean($clock,top registers)}]
    if {abs($offset) > abs($farthest)} {
      set farthest $offset
    }
  }
  set ::clock_farthest($clock) $farthest
}

# Add each partition's own insertion delay to the top's arrival at its clock pin
set core_mean $::clock_mean(core_clk,top registers)
set window [expr {0.05 * 1111}]
puts ""
puts "Partition registers are taken at the pin's arrival plus the middle of the view's clock tree path."
puts [format "%-8s %8s %8s %10s %10s %10s %12s" partition "at pin" slew "view min" "view max" "registers" "off the mean"]
set worst 0.0
set wrong_trims {}
foreach cell $partitions {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set pin [get_pins [get_full_name $cell]/clk]
  set at_pin [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  set least [view_insertion $::env(CORNER_LIBS) $::env(CLOCK_CORNER) $master min $slew]
  set greatest [view_insertion $::env(CORNER_LIBS) $::env(CLOCK_CORNER) $master max $slew]
  set registers [expr {$at_pin + ($least + $greatest) / 2}]
  set offset [expr {$registers - $core_mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  puts [format "%-8s %8.1f %8.1f %10.1f %10.1f %10.1f %+12.1f" [get_full_name $cell] $at_pin $slew $least \
    $greatest $registers $offset]

  # Take out the delay of the partition's clock pin trims, to see where it would stand
  set trimmed $offset
  set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]]
  while {[string match {top_clock*trim*} [get_full_name $driver]]} {
    set trim_in [get_pins -of_objects $driver -filter "direction==input"]
    set trim_out [get_pins -of_objects $driver -filter "direction==output"]
    set trimmed [expr {$trimmed - ([get_property $trim_out arrival_max_rise] - [get_property $trim_in arrival_max_rise])}]
    set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $trim_in] -filter "direction==output"] 0]]
  }
  if {$trimmed != $offset} {
    puts [format "%-8s without its trims %+.1f ps off the mean" [get_full_name $cell] $trimmed]
    if {abs($trimmed) < abs($offset)} {
      lappend wrong_trims [get_full_name $cell]
    }
  }
}
puts ""
puts [format "Farthest core port register stands %+.1f ps off the top's mean, against %.1f ps allowed" \
  $::clock_farthest(core_clk) $window]
puts [format "Worst partition stands %+.1f ps off the top's mean, which every budget across its pins loses" \
  $worst]
report_clock_skew
report_clock_latency -include_internal_latency

# Judge the trims on this corner's arrivals. The trims are chosen on the global
# routes at SS, where the top's mean read about 46 ps above the extracted one.
set limit $::env(CLOCK_OFFSET_LIMIT)
if {[llength $wrong_trims]} {
  puts "Trims that move their partition away from the top's mean at corner $::env(CLOCK_CORNER): $wrong_trims"
}
if {abs($worst) > $limit} {
  utl::error FLW 935 [format "A partition stands %+.1f ps off the top's mean at corner %s, beyond %.1f ps" \
    $worst $::env(CLOCK_CORNER) $limit]
}
puts [format "Partitions within %.1f ps of the top's mean at corner %s" $limit $::env(CLOCK_CORNER)]
