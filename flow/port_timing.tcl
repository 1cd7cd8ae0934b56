# Slack at the partition ports, alone or flat

# Check the inputs
foreach name {PORT_SESSION PORT_MODE PORT_CORNER PORT_LIBS PORT_SDC PORT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 940 "Port timing needs the setting $name"
  }
}
set session $::env(PORT_SESSION)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set drivers [expr {![info exists ::env(PORT_NO_DRIVERS)] || $::env(PORT_NO_DRIVERS) eq "0"}]
set run "$session, $mode mode at $corner[expr {$drivers ? {} : {, no outside drivers}}]"
if {$session eq "flat"} {
  set netlists [list $::env(PORT_TOP_NETLIST) $::env(PORT_BANK_NETLIST) $::env(PORT_QUEUE_NETLIST)]
  set parasitics [list {} $::env(PORT_TOP_SPEF) u_bank0 $::env(PORT_BANK_SPEF) u_bank1 $::env(PORT_BANK_SPEF) \
    u_bank2 $::env(PORT_BANK_SPEF) u_bank3 $::env(PORT_BANK_SPEF) u_queue $::env(PORT_QUEUE_SPEF)]
  set top ild_top
  set instances {u_bank0 ild_lane_bank u_bank1 ild_lane_bank u_bank2 ild_lane_bank u_bank3 ild_lane_bank u_queue ild_queue}
} elseif {$session in {ild_lane_bank ild_queue}} {
  set netlists [list $::env(PORT_NETLIST)]
  set parasitics [list {} $::env(PORT_SPEF)]
  set top $session
  set instances [list {} $session]
} else {
  utl::error FLW 941 "Port timing: unknown session $session, give flat, ild_lane_bank or ild_queue"
}
set missing [lmap file [concat $::env(PORT_LIBS) $::env(PORT_SDC) $netlists [dict values $parasitics]] {
  expr {[file readable $file] ? [continue] : $file}
}]
if {[llength $missing]} {
  foreach file $missing {
    puts "Port timing, $run: missing input $file"
  }
  utl::error FLW 942 "Port timing, $run: [llength $missing] inputs are missing, so nothing was timed"
}

source [file join [file dirname [info script]] port_groups.tcl]

# Read the libraries and link
puts "Port timing, $run: reading [llength $::env(PORT_LIBS)] libraries"
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  utl::error FLW 943 "Port timing, $run: a cell of the netlists is in no library"
}

# Read the parasitics, each partition's into its own instances
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Read the constraints against the built tree
if {!$drivers} {
  set ::ild_no_port_drivers 1
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
if {$session eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
}

# Read the parasitics again, because set_load is timed wrongly until they are
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

set units [with_output_to_variable text {report_units}]
if {![regexp {time 1(ps|ns)} $text -> unit]} {
  utl::error FLW 944 "Port timing, $run: no time unit in the report of units"
}
set to_ps [expr {$unit eq "ps" ? 1.0 : 1000.0}]
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.1f [expr {$value * $::to_ps}]
}

# Find the leaf pins of a port bit inside its partition: the loads of an input, the driver of an output
proc leaf_pins {instance port direction} {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set net [get_nets -quiet "$prefix$port"]
  if {$net eq ""} {
    return {}
  }
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $wanted} {
      lappend found $pin
    }
  }
  return $found
}

proc worst {pins property} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Write the clock reference of a partition's budgets, which its view needs to be timed alike
if {$session ne "flat"} {
  set reference [at_mean_arrival core_clk]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    utl::error FLW 946 "Port timing, $run: the budgets have no reference register"
  }
  set pin [lindex $reference $index+1]
  set early [ps [get_property $pin arrival_min_rise]]
  set late [ps [get_property $pin arrival_max_rise]]
  set file [open [file rootname $::env(PORT_OUT)].reference w]
  puts $file "[get_full_name $pin]\t$early\t$late"
  close $file
  puts "Port timing, $run: budgets count from [get_full_name $pin], early $early ps, late $late ps"
}

# Write the worst slack of every port bit at its leaf pins
puts "Port timing, $run: timing"
report_worst_slack -max
report_worst_slack -min
set file [open $::env(PORT_OUT) w]
puts $file [join {session mode corner drivers instance level group direction port setup_ps hold_ps leaf_pins} \t]
foreach {instance level} $instances {
  set bits 0
  set empty 0
  foreach {group direction patterns} $groups($level) {
    if {$instance eq ""} {
      set ports [get_ports -quiet $patterns]
      set names [lmap port $ports {get_full_name $port}]
    } else {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
      set names [lmap pin $pins {string range [get_full_name $pin] [string length $instance]+1 end}]
    }
    if {![llength $names]} {
      utl::error FLW 945 "Port timing, $run: group $group of $level matches no port"
    }
    foreach name [lsort -dictionary $names] {
      set leaves [leaf_pins $instance $name $direction]
      if {![llength $leaves]} {
        incr empty
      }
      puts $file [join [list $session $mode $corner $drivers [expr {$instance eq "" ? "-" : $instance}] $level $group \
        $direction $name [ps [worst $leaves slack_max]] [ps [worst $leaves slack_min]] [llength $leaves]] \t]
      incr bits
    }
  }
  puts "Port timing, $run: [expr {$instance eq "" ? $level : $instance}], $bits port bits, $empty with no leaf pin"
}
close $file
puts "Port timing, $run: done, figures in $::env(PORT_OUT)"
