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

# Put each set under its bank's write bus
set dbu [$block getDbUnitsPerMicron]
array set left {}
foreach entry $macros {
  lassign $entry inst bank macro
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set own_x [macro_x $macro $width]
  if {$bank % 2} {
    set own_x [expr {$own_x + $width}]
  }
  set x [expr {[bank_to_top_x $bank $own_x] - $::strip(QUEUE_X)}]
  lappend left($bank) $x
  dict set place [$inst getName] $x
}

# Move an outer set inward, as a whole, where the queue's outline cuts it
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
foreach bank {0 1 2 3} {
  set first [tcl::mathfunc::min {*}$left($bank)]
  set last [expr {[tcl::mathfunc::max {*}$left($bank)] + $width}]
  set shift($bank) 0.0
  if {$first < $core_left} {
    set shift($bank) [expr {$core_left - $first}]
  } elseif {$last > $core_right} {
    set shift($bank) [expr {$core_right - $last}]
  }
  puts [format "Queue macros: set of bank %d from %.3f to %.3f, moved %.3f" $bank \
    [expr {$first + $shift($bank)}] [expr {$last + $shift($bank)}] $shift($bank)]
}

# Place the macros, pin edge toward the strip's center, where the read side lies
foreach entry $macros {
  lassign $entry inst bank macro
  set x [expr {[dict get $place [$inst getName]] + $shift($bank)}]
  set y $::strip(QUEUE_MARGIN)
  if {$bank < 2} {
    set orient MY
  } else {
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  puts [format "%-28s bank %d  x %8.3f  y %6.3f  %s" [$inst getName] $bank $x $y $orient]
}
