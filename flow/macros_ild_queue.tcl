# Queue macro placement

source $::env(FLOW_DIR)/strip.tcl

# Find the register file macros by name
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_set_t([01])_(even|odd)[./]u_macro([0-3])$} [$inst getName] -> thread parity macro]} {
    utl::error FLW 910 "Macro [$inst getName] has no place in the floorplan"
  }
  lappend macros [list $inst [expr {2 * $thread + ($parity eq "odd")}] $macro]
}
if {[llength $macros] != 16} {
  utl::error FLW 911 "Expected 16 register file macros, found [llength $macros]"
}

# Stand each set at the mate's end of its bank
set dbu [$block getDbUnitsPerMicron]
foreach entry $macros {
  lassign $entry inst bank macro
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set own_x [macro_x $macro $width]
  if {$bank % 2} {
    set own_x [expr {$own_x + $width}]
  }
  set x [expr {[bank_to_top_x $bank $own_x] - $::strip(QUEUE_X)}]
  set y $::strip(QUEUE_MARGIN)

  # Turn the pin edge toward the strip's center, where the read side of the queue lies
  if {$bank < 2} {
    set orient MY
  } else {
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  puts [format "%-28s bank %d  x %8.3f  y %6.3f  %s" [$inst getName] $bank $x $y $orient]
}
