# Top hold buffers by cause

# Load the routed top at both corners, with the constraints as the sign-off reads them
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable, as the flow's repair does, so that shift paths count too
unset_case_analysis [get_ports scan_en]

# Sort each buffer by the start and end of the worst hold path through it
proc hold_cause {start end} {
  set partition {^u_(bank[0-3]|queue)/}
  if {[string first / $start] < 0} {
    foreach {prefix name} {fetch_ fetch redirect_ redirect dec_ready dec_ready scan_in scan_in apb_ apb} {
      if {[string match ${prefix}* $start]} {
        return "top input $name"
      }
    }
    return "top input, other"
  }
  if {[regexp $partition $start]} {
    return [expr {[string first / $end] < 0 ? "partition pin to top output" : "partition pin to top register"}]
  }
  if {[regexp $partition $end]} {
    return "top register to partition pin"
  }
  if {[string first / $end] < 0} {
    return "top register to top output"
  }
  return "top register to top register"
}

set counts [dict create]
set endpoints [dict create]
set buffers [get_cells -quiet hold*]
if {[llength $buffers] == 0} {
  utl::error FLW 941 "No hold buffer (hold*) in $::env(HOLD_DB)"
}
set done 0
foreach cell $buffers {
  set name [get_full_name $cell]
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    set cause "no timed path"
    set end "-"
  } else {
    set path [lindex $paths 0]
    set end [get_full_name [$path endpoint]]
    set cause [hold_cause [get_full_name [$path startpoint]] $end]
  }
  dict incr counts $cause
  dict lappend endpoints $cause $end
  incr done
  if {$done % 1000 == 0} {
    puts "Hold causes: $done of [llength $buffers] buffers attributed"
  }
}

# Report the table
puts [format "%-34s %8s %10s" "Cause" "Buffers" "Endpoints"]
foreach cause [lsort [dict keys $counts]] {
  puts [format "%-34s %8d %10d" $cause [dict get $counts $cause] [llength [lsort -unique [dict get $endpoints $cause]]]]
}
puts [format "%-34s %8d" "Total" [llength $buffers]]
if {[dict exists $counts "no timed path"]} {
  utl::error FLW 942 "[dict get $counts {no timed path}] hold buffers lie on no timed hold path"
}
