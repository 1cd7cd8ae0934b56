# Timing on the partitions' views

# Check the inputs
foreach name {VIEWS_SESSION VIEWS_MODE VIEWS_CORNER VIEWS_LIBS VIEWS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 950 "Views timing needs the setting $name"
  }
}
set session $::env(VIEWS_SESSION)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set run "$session, $mode mode at $corner"
if {$session eq "top"} {
  set inputs [list $::env(VIEWS_TOP_NETLIST) $::env(VIEWS_TOP_SPEF) $::env(VIEWS_SDC)]
} elseif {$session in {ild_lane_bank ild_queue}} {
  set inputs [list $::env(VIEWS_NETLIST) $::env(VIEWS_REFERENCE)]
} else {
  utl::error FLW 951 "Views timing: unknown session $session, give top, ild_lane_bank or ild_queue"
}
set missing [lmap file [concat $::env(VIEWS_LIBS) $inputs] {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing]} {
  foreach file $missing {
    puts "Views timing, $run: missing input $file"
  }
  utl::error FLW 952 "Views timing, $run: [llength $missing] inputs are missing, so nothing was timed"
}
source [file join [file dirname [info script]] port_groups.tcl]

# Read the libraries, the views among them
puts "Views timing, $run: reading [llength $::env(VIEWS_LIBS)] libraries"
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

if {$session eq "top"} {
  # Link the routed top on the views and time it with its own parasitics and constraints
  read_verilog $::env(VIEWS_TOP_NETLIST)
  if {![link_design -no_black_boxes ild_top]} {
    utl::error FLW 953 "Views timing, $run: a cell of the top is in no library"
  }
  set instances {u_bank0 ild_lane_bank u_bank1 ild_lane_bank u_bank2 ild_lane_bank u_bank3 ild_lane_bank u_queue ild_queue}
  foreach {instance level} $instances {
    set cell [get_cells $instance]
    if {[get_property [get_lib_cells -of_objects $cell] name] ne $level || [llength [get_cells -quiet $instance/*]]} {
      utl::error FLW 954 "Views timing, $run: $instance is not a view of $level"
    }
  }
  read_spef $::env(VIEWS_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_TOP_SPEF)
} else {
  # Wrap the view in a netlist of its own ports
  set level $session
  set ports {}
  set stream [open $::env(VIEWS_NETLIST)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $direction [string trim $range] $name
    } elseif {[regexp {^\s*(wire|assign|endmodule)} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} {
    utl::error FLW 955 "Views timing, $run: no port declarations in $::env(VIEWS_NETLIST)"
  }
  set wrapper [file rootname $::env(VIEWS_OUT)].v
  set stream [open $wrapper w]
  puts $stream "module ${level}_harness ([join [lmap {direction range name} $ports {set name}] {, }]);"
  foreach {direction range name} $ports {
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  $level u_view ([join [lmap {direction range name} $ports {string cat . $name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  if {![link_design -no_black_boxes ${level}_harness]} {
    utl::error FLW 956 "Views timing, $run: the view of $level is in no library"
  }
  set instances [list u_view $level]

  # Clock the view at its pin, as it was written
  if {$mode eq "func"} {
    create_clock -name core_clk -period 1111 [get_ports clk]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    create_clock -name core_clk -period 10000 [get_ports clk]
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]
  set_propagated_clock [all_clocks]
  set_load 4 [all_outputs]

  # Count every input's earliest arrival from the budgets' reference register, whose arrival
  # the view does not hold, so that the view reads the partition's own hold at its pins
  set stream [open $::env(VIEWS_REFERENCE)]
  lassign [split [string trim [read $stream]] \t] reference early late
  close $stream
  set least [expr {[info exists ::env(VIEWS_MIN_INPUT)] ? $::env(VIEWS_MIN_INPUT) : {}}]
  puts "Views timing, $run: inputs counted from $reference at $early ps"
  foreach {group direction patterns} $groups($level) {
    if {$direction ne "in"} {
      continue
    }
    set delay [expr {[dict exists $least $group] ? [dict get $least $group] : 0}]
    set_input_delay -clock core_clk -min [expr {$early + $delay}] [get_ports $patterns]
    puts "Views timing, $run: $group at least $delay ps"
  }
}

set units [with_output_to_variable text {report_units}]
if {![regexp {time 1(ps|ns)} $text -> unit]} {
  utl::error FLW 957 "Views timing, $run: no time unit in the report of units"
}
set to_ps [expr {$unit eq "ps" ? 1.0 : 1000.0}]
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.1f [expr {$value * $::to_ps}]
}

# Write the worst slack at every pin of each view
puts "Views timing, $run: timing"
report_worst_slack -max
report_worst_slack -min
set file [open $::env(VIEWS_OUT) w]
puts $file [join {session mode corner instance level group direction port setup_ps hold_ps} \t]
foreach {instance level} $instances {
  set bits 0
  foreach {group direction patterns} $groups($level) {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
    if {![llength $pins]} {
      utl::error FLW 958 "Views timing, $run: group $group of $level matches no pin of $instance"
    }
    set worst_hold 1e30
    foreach pin $pins {
      set name [string range [get_full_name $pin] [string length $instance]+1 end]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      puts $file [join [list $session $mode $corner $instance $level $group $direction $name [ps $setup] [ps $hold]] \t]
      if {[string is double -strict $hold] && $hold < $worst_hold} {
        set worst_hold $hold
      }
      incr bits
    }
    if {$session ne "top"} {
      puts "Views timing, $run: $group, worst hold [ps $worst_hold] ps"
    }
  }
  puts "Views timing, $run: $instance, $bits pins"
}
close $file
puts "Views timing, $run: done, figures in $::env(VIEWS_OUT)"
