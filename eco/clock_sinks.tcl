# Clock arrivals at the top's own registers

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(SINKS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SINKS_SPEF)

# Write the late rise arrival at every register clock pin, partitions and register files left out
set out [open $::env(SINKS_OUT) w]
puts $out "clock\tpin\tmaster\tarrival_ps"
set count 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $::env(SINKS_SKIP_MASTERS) $master] >= 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      set arrival none
    }
    puts $out [join [list [get_full_name $clock] [get_full_name $pin] $master $arrival] \t]
    incr count
  }
}
close $out
puts "Clock sinks: $::env(SINKS_CORNER) $count register clock pins in $::env(SINKS_OUT)"
