# Clock arrivals at the registers of one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

# Spread of the arrivals at every flop's clock pin of each clock, and their mean, with
# the register files and partitions left out
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
    if {[lsearch -exact $::env(SKEW_SKIP_MASTERS) [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "Clock skew: %s %s pins %d earliest %.1f latest %.1f mean %.1f skew %.1f ps" \
    $::env(SKEW_CORNER) [get_full_name $clock] [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] \
    [expr {$sum / [llength $arrivals]}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
