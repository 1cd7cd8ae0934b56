# Top global route hooks

# Lower the reserve of the horizontal layers from the platform's 25% to 15%. The north
# strip carries the look-ahead buses between mates and the capture rows under the fetch
# ports on M2, M4 and M6 alone, and there the reserve left it one or two tracks short on
# each edge.
if {![info exists ::top_route_hook]} {
  set ::top_route_hook pre
  foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.15
  }
  return
}

# Balance the clock tree again on the global routes. The tree is balanced on placement
# estimates, and its long trunk wires then route slower on some branches than on
# others. The branches of the fetch capture gates stood up to 90 ps apart on the
# global routes, against 13 ps on the estimates, and the repair padded every fetch
# input for the latest of them.
source $::env(CLOCK_BALANCE_TCL)
estimate_parasitics -global_routing

# Stitch the chains again, since the balance may move flops between leaves
global_route -start_incremental
source $::env(FLOW_DIR)/scan_restitch.tcl
global_route -end_incremental
estimate_parasitics -global_routing

# Trim the banks' clock pins again, against the top's mean on the global routes. The
# balance above moves the partitions by up to 20 ps after the trims of the clock tree
# stage, and the banks' registered outputs into the queue's write pins then miss their
# hold margin at FF. Only the late arrival at SS can be read here, so a bank more than
# 20 ps before the mean at SS gets an SLVT BUFx2 at its clock pin, which adds about
# 26 ps at SS and 14 ps at FF once extracted. The global routes read a bank 5 to 10 ps
# earlier against the top's mean than extraction does, and a bank read at 10 to 14 ps
# before the mean here stood 4 to 5 ps before it once extracted, and 15 to 16 ps after
# it with the trim.
#
# The queue is left as it is, although it stands early too. One trim moves it further
# than the banks' write paths can follow at FF, and the repair then pads its reset and
# scan inputs, which the reset's path to the decode window cannot take.
source $::env(FLOW_DIR)/clock_views_ild_top.tcl
set own_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![string match {u_bank[0-3]} $cell] && $cell ne "u_queue"} {
    lappend own_pins $pin
  }
}
set mean [lindex [arrival_stats $own_pins] 1]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
  set trims {}
  set first_offset ""
  while {1} {
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max]
    set insertion [expr {([view_insertion $::env(SLOW_LIB_FILES) slow $master min $slew] + \
      [view_insertion $::env(SLOW_LIB_FILES) slow $master max $slew]) / 2}]
    set offset [expr {[get_property $pin arrival_max_rise] + $insertion - $mean}]
    if {$first_offset eq ""} {
      set first_offset $offset
    }
    if {$offset > -20.0 || [llength $trims] == 1} {
      break
    }
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set trim_name top_clock_route_trim_${name}_[llength $trims]
    lappend trims [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $name/clk] \
      -location $location -buffer_name $trim_name -net_name $trim_name]
    estimate_parasitics -global_routing
  }
  if {[llength $trims]} {
    set_dont_touch $trims
  }
  puts [format "Top clock trim: %s registers %+.1f ps against the top's mean of %.1f ps at SS, %d trim buffers (%+.1f ps before)" \
    $name $offset $mean [llength $trims] $first_offset]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Read the constraints again, so that port budgets count from the mean clock arrival
# on the global routes. The reference register picked after the clock tree stood 9 to
# 20 ps before the mean there, and the repair padded every port path for it.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing

# Repair limits, then setup and hold, at both corners
source $::env(TOP_REPAIR_SETTINGS_TCL)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold {*}$margins -repair_tns 100 -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report timing and limits on the global routes, after the repair
puts "Top global route: timing after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_design_area
