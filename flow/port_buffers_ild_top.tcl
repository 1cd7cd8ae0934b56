# Top port buffers before the clock tree

# Put a buffer back between each switching input and its logic, and between logic and
# each output. Placement repair folds some port buffers of the APB inputs, whose 4 ns
# budget leaves their paths idle, into the logic behind them, and sign-off wants a buffer
# at every port that switches. The nets of all ports are then held, so that no later
# repair takes a buffer out again.
proc is_buffer {pin} {
  return [regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
}

# Place a new buffer inside the core at the port's height or width
proc port_location {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax], $x))}]
  set y [expr {max([$core yMin], min([$core yMax], $y))}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set constant [get_ports {scan_en test_mode}]
set added 0
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact [lmap item $constant {get_full_name $item}] [get_full_name $port]] >= 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {![llength $loads] || ([llength $loads] == 1 && [is_buffer [lindex $loads 0]])} {
    continue
  }
  set name top_port_buffer_$added
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [port_location $port] \
    -buffer_name $name -net_name $name
  incr added
}
foreach port [all_outputs] {
  set net [get_nets -quiet -of_objects $port]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {![llength $drivers] || [is_buffer [lindex $drivers 0]]} {
    continue
  }
  set name top_port_buffer_$added
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] \
    -location [port_location $port] -buffer_name $name -net_name $name
  incr added
}
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
detailed_placement
puts "Port buffers: $added put back before the clock tree"
