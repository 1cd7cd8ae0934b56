# Parity counter ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Note where every start cell stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Remove the fill, then start the incremental global route with the layers and
# reserves of the top's own global route
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Read the change list
set changes {}
set input [open $::env(ECO_CHANGES)]
while {[gets $input line] >= 0} {
  lappend changes [split $line "\t"]
}
close $input

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 1 "Net $name is not in the layout"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 2 "Cell $name is not in the layout"
  }
  return $inst
}

# Remove the superseded cones, noting every net they touched
set touched [dict create]
set removed 0
foreach change $changes {
  lassign $change kind name
  if {$kind ne "remove"} {
    continue
  }
  set inst [find_inst $block $name]
  if {![regexp {^(CORE|CORE_TIEHIGH|CORE_TIELOW)$} [[$inst getMaster] getType]]} {
    utl::error ECO 3 "Superseded cell $name is a [[$inst getMaster] getName]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Create the new nets and cells where the join put them. The counters keep to the
# free corner west of the queue and below the banks, in a region of their own.
set queue_box [[$block findInst u_queue] getBBox]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block eco_counters]
odb::dbBox_create $region [$core xMin] [$core yMin] [$queue_box xMin] [$queue_box yMax]
set counters [odb::dbGroup_create $region eco_counters]
set new_cells {}
foreach change $changes {
  lassign $change kind name master x y part
  switch $kind {
    net {
      odb::dbNet_create $block $name
      dict set touched $name 1
    }
    cell {
      set lib_cell [$db findMaster $master]
      if {$lib_cell eq "NULL"} {
        utl::error ECO 5 "Cell $master is not in the libraries"
      }
      set inst [odb::dbInst_create $block $lib_cell $name]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
      if {$part eq "counters"} {
        $counters addInst $inst
      }
    }
  }
}

# Connect the new cells and rewire the start endpoints
foreach change $changes {
  lassign $change kind name pin target
  switch $kind {
    connect {
      set net [find_net $block $target]
      [[find_inst $block $name] findITerm $pin] connect $net
      dict set touched $target 1
    }
    rewire {
      set net [find_net $block $target]
      if {$name eq "port"} {
        set term [$block findBTerm $pin]
      } else {
        set term [[find_inst $block $name] findITerm $pin]
      }
      set old [$term getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
      }
      $term disconnect
      $term connect $net
      dict set touched $target 1
    }
  }
}

# Remove the nets that only the superseded cones drove
set removed_nets 0
foreach change $changes {
  lassign $change kind name
  if {$kind ne "remove_net"} {
    continue
  }
  set net [find_net $block $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    utl::error ECO 4 "Superseded net $name still has pins"
  }
  dict unset touched $name
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "ECO: $removed superseded cells and $removed_nets nets removed"

# Join the new flops to the chains of clk, each group between two start flops.
# A link longer than ECO_SCAN_BUFFER_UM gets a buffer beside its driving flop, so
# that the long wire loads no functional output.
set scan_buffers 0
set anchored {}
proc link {from_net driver load} {
  global block db dbu scan_buffers new_cells touched
  lassign [$driver getLocation] x0 y0
  lassign [[$load getInst] getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > $::env(ECO_SCAN_BUFFER_UM) * $dbu} {
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_SCAN_BUFFER)] eco_scan_$scan_buffers]
    set net [odb::dbNet_create $block eco_scan_net_$scan_buffers]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend ::anchored [list $buffer $driver]
    dict set touched eco_scan_net_$scan_buffers 1
    incr scan_buffers
    set from_net $net
  }
  $load connect $from_net
}

set links 0
foreach change $changes {
  if {[lindex $change 0] ne "chain"} {
    continue
  }
  lassign $change kind port before after
  set group [lrange $change 4 end]
  set after_input [[find_inst $block $after] findITerm SI]
  set previous [$after_input getNet]
  set driver [find_inst $block $before]
  dict set touched [$previous getName] 1
  $after_input disconnect
  foreach name $group {
    set flop [find_inst $block $name]
    link $previous $driver [$flop findITerm SI]
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan]
      $output connect $previous
    }
    set driver $flop
    dict set touched [$previous getName] 1
    incr links
  }
  link $previous $driver $after_input
}
puts "ECO: [llength $new_cells] new cells, $links flops joined to the chains, $scan_buffers scan link buffers"

# Clock the new gates as the start counters' gates are, from an ungated leaf of
# gates, through one buffer beside the leaf's driver so that the long wire to the
# gates loads no start sink; each gate drives its 32 registers itself, since the
# buffer stands in for the leaf buffers below the start gates
set gate_buffers 0
set gates_on [dict create]
foreach change $changes {
  lassign $change kind name pin target
  if {$kind eq "gate_clock"} {
    dict lappend gates_on $target [list $name $pin]
  }
}
foreach leaf_name [lsort [dict keys $gates_on]] {
  set leaf [find_net $block $leaf_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_GATE_BUFFER)] clkbuf_eco_$gate_buffers]
  set net [odb::dbNet_create $block clknet_eco_$gate_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend anchored [list $buffer $driver]
  dict set touched $leaf_name 1
  dict set touched clknet_eco_$gate_buffers 1
  foreach entry [dict get $gates_on $leaf_name] {
    lassign $entry name pin
    set gate [find_inst $block $name]
    $gate swapMaster [$db findMaster $::env(ECO_GATE_CELL)]
    [$gate findITerm $pin] connect $net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
  }
  incr gate_buffers
}
puts "ECO: $gate_buffers buffers from the leaves of gates to the new gates"

# Supply pins of the new cells
global_connect

# Legalize the new cells alone, with every start cell locked, and padded so that
# they spread along the channel, which the buses between partitions already crowd
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] \
    -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Place the new cells from the join's starting points, around the locked start cells.
# Pulled to one mean each, the read select's cells crowded the channel that the
# partitions' buses fill, and the nets that crossed it tripled.
if {[llength $new_cells]} {
  global_placement -skip_initial_place -density $::env(ECO_DENSITY) \
    -pad_left $::env(ECO_PADDING) -pad_right $::env(ECO_PADDING) {*}[expr {[info exists ::env(ECO_GPL_ARGS)] ? $::env(ECO_GPL_ARGS) : ""}]
}
# Buffers that stand beside their driver go back to it after the global placement,
# and the event registers go among the sinks of their leaf
foreach entry $anchored {
  lassign $entry inst anchor
  $inst setLocation {*}[$anchor getLocation]
}
foreach change $changes {
  lassign $change kind name x y
  if {$kind eq "anchor"} {
    set inst [find_inst $block $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
}
detailed_placement
check_placement

# A start net joined far from its own pins gets a buffer beside its nearest pin,
# which drives the new loads, so that the long new wire loads no start path
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set taps 0
set joined [dict create]
foreach change $changes {
  lassign $change kind name pin target
  if {$kind ne "connect" || [string match eco_net_* $target]} {
    continue
  }
  dict lappend joined $target 1
}
foreach name [lsort [dict keys $joined]] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[dict exists $new_names [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr sum_x $x
      incr sum_y $y
    } else {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $loads] || ![llength $points]} {
    continue
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set best ""
  set best_distance inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best_distance <= $::env(ECO_TAP_BUFFER_UM) * $dbu} {
    continue
  }
  incr taps
  insert_buffer -buffer_cell $::env(ECO_TAP_BUFFER) -load_pins [get_pins $loads] \
    -location [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]] \
    -buffer_name eco_tap_${taps}_ -net_name eco_tap_net_${taps}_
  set buffer [sta::sta_to_db_inst [get_cells eco_tap_${taps}_*]]
  lappend new_cells $buffer
  dict set touched [[[$buffer findITerm Y] getNet] getName] 1
}
puts "ECO: $taps start nets joined through a buffer beside their nearest pin"
if {$taps} {
  detailed_placement
}

# Timing as the sign-off reads it, from the placement for the new nets
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "ECO: timing before repair"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

# Electrical repair of the new nets alone: every start cell and net is held, so
# that only new nets get buffers and only new cells change size. The patched
# synthesis leaves its select nets unbuffered, up to 33 loads on an x2 gate.
set held_insts [dict create]
set held_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set held_insts [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
set new_net_names [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_net_names [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]] && ![dict exists $touched [$net getName]]} {
    dict set held_nets [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}
puts "ECO: electrical repair added [expr {[llength [$block getInsts]] - $before}] buffers"
detailed_placement
estimate_parasitics -placement

# Endpoints of the new paths: the new cells' inputs, the rewired pins and the
# scan inputs after each group
set endpoints {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend endpoints [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach change $changes {
  lassign $change kind name pin
  if {$kind eq "rewire" && $name ne "port"} {
    lappend endpoints [get_pins -quiet $name/$pin]
  } elseif {$kind eq "rewire"} {
    lappend endpoints [get_ports $pin]
  } elseif {$kind eq "chain"} {
    lappend endpoints [get_pins -quiet [lindex $change 3]/SI]
  }
}

# Setup repair on those endpoints: new cells on a failing path take the SLVT
# flavour, which has the same footprint, so nothing moves
proc swap_for_setup {endpoints target} {
  global block db new_cells
  set new_names [dict create]
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set swapped 0
  for {set round 1} {$round <= 8 && [llength $endpoints]} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -to $endpoints -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![dict exists $new_names [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
          $inst swapMaster [$db findMaster $faster]
          incr changed
        }
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}
set swapped [swap_for_setup $endpoints $::env(ECO_SETUP_TARGET)]
puts "ECO: $swapped new cells swapped to SLVT for setup"
report_worst_slack -max

# Hold repair on those endpoints by delay cells, while setup can take the delay
set margin $::env(ECO_HOLD_MARGIN)
set setup_floor $::env(ECO_SETUP_MARGIN)
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set fixed 0
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $margin} {
      continue
    }
    set setup [get_property $pin slack_max]
    set cell HB1xp67_ASAP7_75t_R
    if {$margin - $hold > 20} {
      set cell HB2xp67_ASAP7_75t_R
    }
    if {$setup ne "" && $setup < $setup_floor + 60} {
      puts "ECO: [get_full_name $pin] hold [format %.1f $hold] ps left, setup [format %.1f $setup] ps"
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set object [$block findBTerm [get_full_name $pin]]
      set box [$object getBBox]
    } else {
      set object [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
      set box [$object getBBox]
    }
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr added
    # The command appends a number to both names
    if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name eco_hold_${added}_ -net_name eco_hold_net_${added}_} message]} {
      puts "ECO: [get_full_name $pin] hold [format %.1f $hold] ps left on a start net: $message"
      incr added -1
      continue
    }
    set buffer [get_cells eco_hold_${added}_*]
    if {[llength $buffer] != 1} {
      utl::error ECO 7 "Delay cell eco_hold_$added was not made"
    }
    lappend new_cells [sta::sta_to_db_inst $buffer]
    incr fixed
  }
  puts "ECO: hold round $round, $fixed delay cells"
  if {$fixed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "ECO: $added delay cells on the new paths"

# Release what the repair held, unlock the start cells and drop the region
odb::dbGroup_destroy $counters
odb::dbRegion_destroy $region
dict for {name held} $held_insts {
  [$block findInst $name] setDoNotTouch $held
}
dict for {name held} $held_nets {
  [$block findNet $name] setDoNotTouch $held
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_worst_slack -min
report_worst_slack -max

# No start cell may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] x y orient status
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      puts "ECO: start cell $name moved"
      incr moved
    }
  }
}
if {$moved} {
  utl::error ECO 6 "$moved start cells moved"
}

# Route the touched nets again, keeping the placed database for a look
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Route in detail, calling the router again while it ends with violations, since
# each call goes on from the wires of the last one
proc route_violations {} {
  set count 0
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

proc route_touched {names} {
  global block
  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  if {[info exists ::env(ECO_STOP_AT_GRT)]} {
    puts "ECO: stopped after the global route"
    exit
  }
  set calls 0
  while {$calls < $::env(ECO_ROUTE_CALLS)} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr calls
    set violations [route_violations]
    puts "ECO: detailed route call $calls, $violations violations"
    if {$violations == 0} {
      break
    }
  }
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    puts "ECO: antenna repair $round, [route_violations] violations"
  }
  if {[route_violations]} {
    utl::error ECO 8 "[route_violations] routing violations left"
  }
  return $rerouted
}
set rerouted [route_touched [dict keys $touched]]

# Timing on the extracted wires
proc read_extracted {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  foreach corner $::env(TOP_ECO_CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
  }
}
read_extracted
puts "ECO: timing on the extracted wires"
report_worst_slack -max
report_worst_slack -min

# Slew and load on the extracted wires: the new nets get buffers again where the
# estimates fell short, with every other cell and net held and every cell locked,
# and only the nets of the new buffers are routed again
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set before [dict create]
  set held_insts [dict create]
  set held_nets [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    dict set held_insts [$inst getName] [$inst isDoNotTouch]
    if {[lsearch -exact $new_cells $inst] < 0} {
      $inst setDoNotTouch 1
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set new_net_names [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set new_net_names [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $new_net_names [$net getName]]} {
      dict set held_nets [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 1
    }
  }
  repair_design -slew_margin $::env(ECO_ROUTED_SLEW_MARGIN) -cap_margin $::env(ECO_ROUTED_SLEW_MARGIN)
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      lappend new_cells $inst
    }
  }
  if {[llength $added]} {
    detailed_placement
  }
  dict for {name held} $held_insts {
    [$block findInst $name] setDoNotTouch $held
  }
  dict for {name held} $held_nets {
    [$block findNet $name] setDoNotTouch $held
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO: electrical repair on the extracted wires, round $round, [llength $added] buffers"
  set names {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  if {![llength $added]} {
    global_route -end_incremental
    break
  }
  route_touched $names
  read_extracted
}

# New cells on a path that still fails take SLVT, which needs no new wire
set swapped [swap_for_setup $endpoints $::env(ECO_ROUTED_SETUP_TARGET)]
puts "ECO: $swapped new cells swapped to SLVT on the extracted wires"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Fill again, and write the database for the final report
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: done in [expr {[clock seconds] - $start_time}] s"
