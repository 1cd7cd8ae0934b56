# Hold buffers by cause

# Load the routed level with the constraints as the sign-off reads them
set level $::env(HOLD_LEVEL)
set corners $::env(HOLD_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HOLD_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable, as the flow's repair does, so that shift paths count too
unset_case_analysis [get_ports scan_en]

set report [open $::env(HOLD_REPORT) w]
puts $report "level $level"
set margin $::env(HOLD_MARGIN)
set partition {^u_(bank[0-3]|queue)/}

# Pin names of a path, from its source to its end
proc path_pins {path} {
  set names {}
  foreach pin [$path pins] {
    set names [linsert $names 0 [get_full_name $pin]]
  }
  return $names
}

proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

# Name the leaf that drives a clock pin, and its kind: the nearest clock gate copy,
# clock gate or late leaf above it, else an ungated leaf buffer. The pins run from
# the clock source to the clock pin.
proc clock_leaf {pins} {
  if {[llength $pins] == 0} {
    return [list port port]
  }
  set clock_pin [lindex $pins end]
  if {[regexp $::partition $clock_pin]} {
    return [list [lindex [split $clock_pin /] 0] partition]
  }
  if {[llength $pins] < 2} {
    return [list [lindex $pins 0] port]
  }
  set leaf [file dirname [lindex $pins end-1]]
  foreach pin [lreverse [lrange $pins 0 end-1]] {
    if {[is_port $pin]} {
      break
    }
    set cell [file dirname $pin]
    set master [get_property [get_cells $cell] ref_name]
    if {[string match ICG* $master]} {
      return [list $leaf [expr {[string match *_copy* $cell] ? "gate_copy" : "clock_gate"}]]
    }
    if {[string match bank_late_leaf_* $cell]} {
      return [list $leaf late_leaf]
    }
  }
  return [list $leaf ungated_leaf]
}

# Sort a path by its start and end, scan shift first
proc hold_cause {start end pins} {
  foreach pin $pins {
    if {[regexp {/SI$} $pin] && [string match SDF* [get_property [get_cells [file dirname $pin]] ref_name]]} {
      if {[is_port $start]} {
        return [list scan "scan_in port to scan flop"]
      }
      if {[regexp $::partition $start]} {
        return [list scan "partition scan pin to scan flop"]
      }
      return [list scan "scan flop to scan flop"]
    }
  }
  if {[is_port $end] && [string match scan_out* $end]} {
    return [list scan "to scan_out port"]
  }
  if {[regexp "$::partition\(scan_in|scan_out\)" $end] || [regexp "$::partition\(scan_in|scan_out\)" $start]} {
    return [list scan "partition scan pin"]
  }
  if {[is_port $start]} {
    if {$::level eq "ild_top"} {
      foreach {prefix name} {fetch_ fetch redirect_ redirect dec_ready dec_ready apb_ apb} {
        if {[string match ${prefix}* $start]} {
          return [list input "$name inputs"]
        }
      }
      return [list input "other inputs"]
    }
    return [list input [bus_name $start]]
  }
  if {[regexp $::partition $start]} {
    if {[is_port $end]} {
      return [list partition "partition pin to top output"]
    }
    if {[regexp $::partition $end]} {
      return [list partition "partition pin to partition pin"]
    }
    return [list partition "partition pin to top register"]
  }
  if {[regexp $::partition $end]} {
    return [list partition "top register to partition pin"]
  }
  if {[is_port $end]} {
    return [list output [bus_name $end]]
  }
  return [list register "register to register"]
}

# Take apart a hold path end at the fast corner into the parts of its need
proc path_record {path_end} {
  set pins [path_pins [$path_end path]]
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }

  # Launch: the clock pin before the startpoint, or a port's own arrival
  set start_index [lsearch -exact $pins $start]
  if {$start_index < 0} {
    utl::error FLW 943 "Hold path to $end does not pass its startpoint $start"
  }
  set launch_pins [lrange $pins 0 [expr {$start_index - 1}]]
  if {[llength $launch_pins] > 0 && ![is_port $start]} {
    set launch [get_property [get_pins [lindex $launch_pins end]] arrival_min_rise]
  } else {
    set launch [lindex $points 0 1]
  }
  lassign [clock_leaf $launch_pins] launch_leaf launch_kind

  # Capture: the clock path of the check
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  if {[is_port $end]} {
    set capture_leaf port
    set capture_kind port
  } else {
    lassign [clock_leaf [path_pins [$path_end target_clk_path]]] capture_leaf capture_kind
  }

  # Hold buffers on the data path, by their own cell delay
  set buffer_delay 0.0
  set buffers 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set point_pin [lindex $points $index 0]
    if {[string match */Y $point_pin] && [dict exists $::buffer_names [file dirname $point_pin]]} {
      set buffer_delay [expr {$buffer_delay + [lindex $points $index 1] - [lindex $points [expr {$index - 1}] 1]}]
      incr buffers
    }
  }
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set hold_time [expr {[$path_end margin] * 1e12}]
  set crpr [expr {[$path_end crpr] * 1e12}]
  set uncertainty [expr {$required - $capture - $hold_time - $crpr}]
  set own_delay [expr {$arrival - $launch - $buffer_delay}]
  return [list $start $end $launch $launch_leaf $launch_kind $capture $capture_leaf $capture_kind \
    $crpr $uncertainty $hold_time $own_delay $buffer_delay $buffers [expr {[$path_end slack] * 1e12}]]
}

# Attribute each hold buffer to the worst hold path at FF through it
if {[lsearch $corners fast] >= 0} {
  set buffers [get_cells -quiet $::env(HOLD_BUFFERS)]
  set ::buffer_names [dict create]
  foreach cell $buffers {
    dict set ::buffer_names [get_full_name $cell] 1
  }
  puts $report "buffers total [llength $buffers]"
  set worst [dict create]
  set done 0
  foreach cell $buffers {
    set name [get_full_name $cell]
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -corner fast -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report "buffer\t$name\tnone\tnone\t-"
      continue
    }
    set path_end [lindex $paths 0]
    set record [path_record $path_end]
    lassign $record start end
    lassign [hold_cause $start $end [path_pins [$path_end path]]] cause detail
    puts $report "buffer\t$name\t$cause\t$detail\t$end"
    set key [list $cause $detail $end]
    if {![dict exists $worst $key] || [lindex $record end] < [lindex [dict get $worst $key] end]} {
      dict set worst $key $record
    }
    incr done
    if {$done % 1000 == 0} {
      puts "Hold causes: $done of [llength $buffers] buffers attributed"
    }
  }
  puts "Hold causes: $done of [llength $buffers] buffers on a timed path"

  # One line for each endpoint of a cause, from the worst of its buffers' paths
  dict for {key record} $worst {
    lassign $key cause detail end
    set fields [list endpoint $cause $detail]
    foreach value $record {
      if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.2f $value]
      }
      lappend fields $value
    }
    puts $report [join $fields \t]
  }
  puts $report "margin $margin"
}

# Fetch input bits at the fast corner: hold slack and hold buffers on the worst path
if {$level eq "ild_top" && [lsearch $corners fast] >= 0} {
  foreach port [get_ports {fetch_valid* fetch_data*}] {
    set name [get_full_name $port]
    set path_end [lindex [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts $report "fetch_hold\t$name\tnone\t-\t-"
      continue
    }
    set record [path_record $path_end]
    puts $report [format "fetch_hold\t%s\t%.2f\t%d\t%s" $name [lindex $record end] [lindex $record 13] [lindex $record 1]]
  }
}

# Fetch input bits at the slow corner alone: setup slack, and the delay of one delay
# cell put before the bit's hold endpoint at FF, as the repair after routing puts it
if {$level eq "ild_top" && $corners eq "slow"} {
  set delay_cell $::env(HOLD_DELAY_CELL)
  set fetch_ports [get_ports {fetch_valid* fetch_data*}]
  foreach port $fetch_ports {
    set name [get_full_name $port]
    set path_end [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts $report "fetch_setup\t$name\tnone"
      continue
    }
    puts $report [format "fetch_setup\t%s\t%.2f" $name [expr {[$path_end slack] * 1e12}]]
  }

  # Read the hold endpoints from the report of the session at both corners
  set endpoints [dict create]
  set source [open $::env(HOLD_FETCH_ENDPOINTS)]
  foreach line [split [read $source] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "fetch_hold"} {
      dict set endpoints [lindex $fields 1] [lindex $fields 4]
    }
  }
  close $source

  # Put the cell before each endpoint, with the wire load of the net that reaches it now.
  # The nets are held against repair; the session changes them in memory only.
  set probes [dict create]
  set index 0
  foreach end [lsort -unique [dict values $endpoints]] {
    set net [get_nets -of_objects [get_pins $end]]
    sta::with_output_to_variable net_report { report_net [get_full_name $net] }
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $net_report -> wire]} {
      utl::error FLW 944 "No wire capacitance of net [get_full_name $net] in its report"
    }
    unset_dont_touch $net
    incr index
    set probe [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $end] \
      -buffer_name hold_probe_$index -net_name hold_probe_net_$index]]
    set_load $wire [get_nets -of_objects [get_pins $probe/Y]]
    dict set probes $end [list $probe $wire]
  }
  dict for {name end} $endpoints {
    lassign [dict get $probes $end] probe wire
    set path_end [lindex [find_timing_paths -from [get_ports $name] -through [get_pins $probe/A] -path_delay max \
      -group_path_count 1] 0]
    if {$path_end eq ""} {
      utl::error FLW 945 "No setup path from $name through the delay cell before $end"
    }
    foreach point [get_property $path_end points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$probe/A"} {
        set before [get_property $point arrival]
      }
      if {$pin eq "$probe/Y"} {
        set delay [expr {[get_property $point arrival] - $before}]
      }
    }
    puts $report [format "fetch_delay\t%s\t%s\t%.2f" $name $delay_cell $delay]
  }
}
puts $report "end"
close $report
