# Hold paths of the banks' outputs, flat and alone

# Check the inputs
foreach name {TRACE_SESSION TRACE_CORNER TRACE_LIBS TRACE_SDC TRACE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 960 "Budget trace needs the setting $name"
  }
}
set session $::env(TRACE_SESSION)
set corner $::env(TRACE_CORNER)
set run "$session at $corner"
source [file join [file dirname [info script]] port_groups.tcl]

if {$session eq "flat"} {
  set netlists [list $::env(TRACE_TOP_NETLIST) $::env(TRACE_BANK_NETLIST) $::env(TRACE_QUEUE_NETLIST)]
  set parasitics [list {} $::env(TRACE_SPEF_DIR)/top.spef]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend parasitics $bank $::env(TRACE_SPEF_DIR)/$bank.spef
  }
  lappend parasitics u_queue $::env(TRACE_QUEUE_SPEF)
  set top ild_top
} elseif {$session in {ild_lane_bank ild_queue}} {
  set netlists [list $::env(TRACE_NETLIST)]
  set parasitics [list {} $::env(TRACE_SPEF)]
  set top $session
} else {
  utl::error FLW 961 "Budget trace: unknown session $session, give flat, ild_lane_bank or ild_queue"
}
set missing [lmap file [concat $::env(TRACE_LIBS) $::env(TRACE_SDC) $netlists [dict values $parasitics]] {
  expr {[file readable $file] ? [continue] : $file}
}]
if {[llength $missing]} {
  utl::error FLW 962 "Budget trace, $run: missing inputs [join $missing {, }]"
}

# Read the design as make port-timing reads it
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  utl::error FLW 963 "Budget trace, $run: a cell of the netlists is in no library"
}
proc read_parasitics {} {
  foreach {instance spef} $::parasitics {
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
if {$session eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
}

# Read the parasitics again, because set_load is timed wrongly until they are
read_parasitics

proc group_patterns {level group} {
  foreach {name direction patterns} $::groups($level) {
    if {$name eq $group} {
      return $patterns
    }
  }
  utl::error FLW 964 "Budget trace: $level has no port group $group"
}

# Follow a top net from a bank output through the top's buffers to the partition pins it reaches
proc consumers {pin {depth 0}} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[get_property $load is_hierarchical]} {
      lappend found $name
      continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == input"]
    if {$depth < 6 && [llength $outputs] == 1 && [llength $inputs] == 1} {
      lappend found {*}[consumers $outputs [expr {$depth + 1}]]
    } else {
      lappend found $name
    }
  }
  return $found
}

# Write one hold report for each bit, with the clock paths expanded
set stream [open $::env(TRACE_OUT) w]
set count 0
if {$session eq "flat"} {
  set patterns [group_patterns ild_lane_bank $::env(TRACE_GROUP)]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    foreach pin [get_pins [lmap pattern $patterns {string cat $bank / $pattern}]] {
      with_output_to_variable report {
        report_checks -through $pin -path_delay min -format full_clock_expanded -fields {input_pins} -digits 3
      }
      puts $stream "### [get_full_name $pin] -> [join [consumers $pin] { }]"
      puts $stream $report
      incr count
    }
  }
} else {
  set patterns {}
  foreach group [split $::env(TRACE_PORT_GROUPS) ,] {
    lappend patterns {*}[group_patterns $session $group]
  }
  foreach port [get_ports $patterns] {
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    with_output_to_variable report {
      report_checks $side $port -path_delay min -format full_clock_expanded -fields {input_pins} -digits 3
    }
    puts $stream "### [get_full_name $port]"
    puts $stream $report
    incr count
  }
}
close $stream
puts "Budget trace, $run: $count hold reports written to $::env(TRACE_OUT)"
