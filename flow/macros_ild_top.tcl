# Partition placement in the top

source $::env(FLOW_DIR)/strip.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_bank([0-3])$} $name -> bank]} {
    place_macro -macro_name $name -location [list $::strip(BANK_X,$bank) $::strip(BANK_Y)] \
      -orientation [bank_orient $bank]
  } elseif {$name eq "u_queue"} {
    place_macro -macro_name $name -location [list $::strip(QUEUE_X) $::strip(QUEUE_Y)]
  } else {
    continue
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%-8s %-3s at %8.3f %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr placed
}
if {$placed != 5} {
  utl::error FLW 912 "Expected four banks and the queue, placed $placed"
}
