# Top clock tree hooks

# Put the port buffers back, price clock wires as routed on M5, not by the platform's
# 51 ohm/um, and keep the trunks to the highest layers
if {![info exists ::top_tree_hook]} {
  set ::top_tree_hook pre
  source $::env(FLOW_DIR)/port_buffers_ild_top.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
  return
}

# Read the constraints again, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Free the scan enable, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Delay the clock of each partition whose registers stand early against the top's own,
# by buffers at its clock pin. The tree builder counts the partitions' insertion delays,
# but left them up to 43 ps apart at SS. The slow corner binds, and its arrivals are
# the ones read here. A placed view has no insertion delay and is left as it is. One
# BUFx2 adds about 28 ps at SS, so a partition within 15 ps of the mean gets none.
source $::env(FLOW_DIR)/clock_views_ild_top.tcl
set own_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match {u_bank[0-3]} [get_full_name [get_cells -of_objects $pin]]] &&
      [get_full_name [get_cells -of_objects $pin]] ne "u_queue"} {
    lappend own_pins $pin
  }
}
set mean [lindex [arrival_stats $own_pins] 1]
set tolerance 15.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_queue} {
  set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
  set trims {}
  while {1} {
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max]
    set insertion [expr {([view_insertion $::env(SLOW_LIB_FILES) slow $master min $slew] + \
      [view_insertion $::env(SLOW_LIB_FILES) slow $master max $slew]) / 2}]
    set offset [expr {[get_property $pin arrival_max_rise] + $insertion - $mean}]
    if {$offset > -$tolerance || $insertion == 0 || [llength $trims] == 4} {
      break
    }
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set trim_name top_clock_trim_${name}_[llength $trims]
    lappend trims [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name/clk] \
      -location $location -buffer_name $trim_name -net_name $trim_name]
    estimate_parasitics -placement
  }
  if {[llength $trims]} {
    set_dont_touch $trims
  }
  puts [format "Top clock tree: %s registers %+.1f ps against the top's mean of %.1f ps at SS, %d trim buffers" \
    $name $offset $mean [llength $trims]]
}
detailed_placement
estimate_parasitics -placement

# Report the tree
puts "Top clock tree: timing before repair"
report_clock_skew
report_clock_latency -include_internal_latency
report_tns
report_wns
report_worst_slack -min

# Stitch the chains again by leaf, now that the gate copies and leaf buffers hold
# their flops
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Repair setup, then hold with the delay cells, at both corners
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold {*}$margins -repair_tns 100 -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing after repair
puts "Top clock tree: timing after repair"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
