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
  # Read the top's and the banks' parasitics as flat timing joins them, so that both give the same figures
  set netlists [list $::env(PORT_TOP_NETLIST) $::env(PORT_BANK_NETLIST) $::env(PORT_QUEUE_NETLIST)]
  set spef_dir $::env(PORT_SPEF_DIR)
  set parasitics [list {} $spef_dir/top.spef]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend parasitics $bank $spef_dir/$bank.spef
  }
  lappend parasitics u_queue $::env(PORT_QUEUE_SPEF)
  set joined_list $spef_dir/joined.tsv
  set top ild_top
  set instances {u_bank0 ild_lane_bank u_bank1 ild_lane_bank u_bank2 ild_lane_bank u_bank3 ild_lane_bank u_queue ild_queue}
  set references {}
  foreach level {ild_lane_bank ild_queue} {
    dict set references $level [file join [file dirname $::env(PORT_OUT)] ${level}_${mode}_${corner}.reference]
  }
} elseif {$session in {ild_lane_bank ild_queue}} {
  set netlists [list $::env(PORT_NETLIST)]
  set parasitics [list {} $::env(PORT_SPEF)]
  set top $session
  set instances [list {} $session]
} else {
  utl::error FLW 941 "Port timing: unknown session $session, give flat, ild_lane_bank or ild_queue"
}
set inputs [concat $::env(PORT_LIBS) $::env(PORT_SDC) $netlists [dict values $parasitics]]
if {$session eq "flat"} {
  lappend inputs $joined_list {*}[dict values $references]
}
set missing [lmap file $inputs {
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

# Check that every joined net carries its top and bank wire once, as flat timing checks it
if {$session eq "flat"} {
  if {![regexp {capacitance 1(fF|pF)} $text -> cap_unit]} {
    utl::error FLW 947 "Port timing, $run: no capacitance unit in the report of units"
  }
  set to_ff [expr {$cap_unit eq "fF" ? 1.0 : 1000.0}]
  set stream [open $joined_list]
  gets $stream
  set joined 0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] instance net ports top_pf parts_pf joined_pf
    if {![string is double -strict $joined_pf] || [get_nets -quiet $net] eq ""} {
      utl::error FLW 948 "Port timing, $run: cannot check the joined net in '$line'"
    }
    with_output_to_variable report {report_net -digits 5 $net}
    if {![regexp {Wire capacitance: (\S+)} $report -> wire]} {
      utl::error FLW 948 "Port timing, $run: no wire capacitance for $net"
    }
    set read [expr {$wire * $to_ff}]
    set expected [expr {$joined_pf * 1000.0}]
    if {abs($read - $expected) > 0.001} {
      utl::error FLW 949 "Port timing, $run: $net of $instance has [format %.5f $read] fF of wire and\
        [format %.5f $expected] fF in its entries, so its parasitics were not read once and whole"
    }
    incr joined
  }
  close $stream
  puts "Port timing, $run: $joined joined nets read whole"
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

# Break the worst path through every port bit into the shares outside the partition. Path objects
# go stale at the next timing query, so each path is copied out before anything else is asked.
if {$session eq "flat"} {
  set file [open [file rootname $::env(PORT_OUT)].paths.tsv w]
  puts $file [join {instance level group direction port check slack_ps start end start_ps launch_ps cells route_ps \
    pin_ps required_ps} \t]
  set count 0
  set unread {}
  foreach {instance level} $instances {
    set stream [open [dict get $references $level]]
    set reference [lindex [split [string trim [read $stream]] \t] 0]
    close $stream
    set reference_pin [get_pins -quiet [string map {[ \\[ ] \\]} $instance/$reference]]
    if {$reference_pin eq ""} {
      utl::error FLW 946 "Port timing, $run: the reference register $reference of $level is not in $instance"
    }
    set origin(max) [get_property $reference_pin arrival_max_rise]
    set origin(min) [get_property $reference_pin arrival_min_rise]
    foreach {group direction patterns} $groups($level) {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
      foreach pin $pins {
        set name [string range [get_full_name $pin] [string length $instance]+1 end]
        set leaves [leaf_pins $instance $name $direction]
        foreach {check delay property} {setup max slack_max hold min slack_min} {
          set leaf {}
          set least 1e30
          foreach candidate $leaves {
            set value [get_property $candidate $property]
            if {[string is double -strict $value] && $value < $least} {
              set least $value
              set leaf $candidate
            }
          }
          if {$leaf eq "" || abs($least) > 1e20} {
            continue
          }

          # Copy the path out, asking again where a point cannot be read, which the timer gives now and then
          for {set attempt 0} {$attempt < 8} {incr attempt} {
            set path [lindex [find_timing_paths -through $leaf -path_delay $delay -group_path_count 1 \
              -endpoint_path_count 1] 0]
            if {$path eq ""} {
              break
            }
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set names {}
            set outputs {}
            set times {}
            set readable 1
            foreach point [get_property $path points] {
              if {[catch {get_property $point pin} point_pin]} {
                set readable 0
                break
              }
              lappend names [get_full_name $point_pin]
              lappend outputs [expr {[get_property $point_pin direction] eq "output"}]
              lappend times [get_property $point arrival]
            }
            if {$readable} {
              break
            }
          }
          if {$path eq ""} {
            continue
          }
          set inside [lsearch -all -glob $names $instance/*]
          if {!$readable || ![llength $inside] || [llength $times] < 2} {
            lappend unread "$instance/$name $check"
            continue
          }

          # Split it at the partition pin
          set last [lindex $times end]
          set required [expr {$delay eq "max" ? $last + $slack : $last - $slack}]
          if {$direction eq "in"} {
            set at [lindex $inside 0]
            set cells [tcl::mathop::+ 0 {*}[lrange $outputs 2 $at-1]]
            set route [expr {[lindex $times $at] - [lindex $times 1]}]
          } else {
            set at [lindex $inside end]
            set cells [tcl::mathop::+ 0 {*}[lrange $outputs $at+1 end-1]]
            set route [expr {$last - [lindex $times $at]}]
          }
          puts $file [join [list $instance $level $group $direction $name $check [ps $slack] $start $end \
            [ps [expr {[lindex $times 0] - $origin($delay)}]] [ps [expr {[lindex $times 1] - [lindex $times 0]}]] \
            $cells [ps $route] [ps [expr {[lindex $times $at] - $origin($delay)}]] \
            [ps [expr {$required - $origin($delay)}]]] \t]
          incr count
        }
      }
    }
  }
  close $file
  puts "Port timing, $run: $count paths broken into shares, [llength $unread] could not be read\
    ([join [lrange $unread 0 4] {, }])"
}
puts "Port timing, $run: done, figures in $::env(PORT_OUT)"
