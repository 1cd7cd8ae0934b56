# Queue clock tree hooks, sourced before and after the tree is built

# Before the tree: clock wires priced as routed on M5, not by the platform's 51 ohm/um,
# the trunks kept to M5 and M6, and the register files' clock pins off the clock net, so
# that the tree builder puts them on no macro tree of its own, clocked ahead of the
# registers
if {![info exists ::queue_tree_hook]} {
  set ::queue_tree_hook pre
  set_wire_rc -clock -layer M5
  set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
  set ::queue_macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
      continue
    }
    foreach term {wclk rclk} {
      set iterm [$inst findITerm $term]
      lappend ::queue_macro_clock_pins [list [$inst getName] $term [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "Queue clock tree: [llength $::queue_macro_clock_pins] register file clock pins off the clock net"
  return
}

# After the tree: the nets two levels above the register leaves, by the leaves' places.
# Only leaves whose path from the clock port holds buffers and inverters alone count,
# because a net below a clock gate would give a set of files that gate's enable.
proc queue_ungated_leaf {leaf} {
  set cell $leaf
  while {$cell ne ""} {
    if {![regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
      return 0
    }
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    set driver [lindex [get_pins -quiet -of_objects $input -filter "direction==output"] 0]
    if {$driver eq ""} {
      return [expr {[llength [get_ports -quiet -of_objects $input]] > 0}]
    }
    set cell [get_cells -of_objects $driver]
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
set gated_leaves 0
foreach clock_pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set leaf [get_cells -of_objects $driver]
  if {[dict exists $leaves [get_full_name $leaf]]} {
    continue
  }
  if {![queue_ungated_leaf $leaf]} {
    incr gated_leaves
    continue
  }
  set root [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==input"]]
  set branch [get_cells -quiet -of_objects [get_pins -quiet -of_objects $root -filter "direction==output"]]
  if {$branch ne ""} {
    set root [get_nets -of_objects [get_pins -of_objects $branch -filter "direction==input"]]
  }
  set inst [$block findInst [get_full_name $leaf]]
  dict set leaves [get_full_name $leaf] [list {*}[$inst getLocation] [get_full_name $root]]
}
puts "Queue clock tree: [dict size $leaves] ungated register leaf drivers, $gated_leaves behind clock gates left out"

# Hang the register files on the register tree: each set of four on a branch from the
# net two levels above its nearest register leaf, and each clock pin on a buffer of its
# own, so that the files take as many stages as the registers. No rows reach the
# files' pin edges, so a pin's buffer stands in the nearest free rows, 10 to 20 um
# away: with one pin of 25 fF each, that wire costs less than with both.
set sets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    dict lappend sets [regsub {[./]u_macro[0-9]+$} [$inst getName] {}] $inst
  }
}
set set_index 0
dict for {name files} $sets {
  # Center of the set's clock pins, and the nearest register leaf
  set sum_x 0
  set sum_y 0
  foreach inst $files {
    set box [[$inst findITerm wclk] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set center_x [expr {$sum_x / [llength $files]}]
  set center_y [expr {$sum_y / [llength $files]}]
  set best ""
  set best_distance 0
  dict for {leaf place} $leaves {
    lassign $place x y net
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set root [$block findNet $best]

  # A buffer for each clock pin, then the branch ahead of them
  set pin_buffers {}
  foreach inst $files {
    foreach term {wclk rclk} {
      set iterm [$inst findITerm $term]
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      $iterm connect $root
      set index [llength $pin_buffers]
      lappend pin_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [$inst getName]/$term] \
        -location [list $pin_x $pin_y] \
        -buffer_name queue_file_clock_${set_index}_$index -net_name queue_file_clock_${set_index}_$index]
    }
  }
  set loads [lmap buffer $pin_buffers {get_full_name [get_pins -of_objects $buffer -filter "direction==input"]}]
  set branch [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $loads \
    -location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]] \
    -buffer_name queue_file_branch_$set_index -net_name queue_file_branch_$set_index]
  set_dont_touch [concat $pin_buffers [list $branch]]
  puts [format "Queue clock tree: set %s on %s, %.1f um from the nearest leaf" $name $best \
    [expr {double($best_distance) / $dbu}]]
  incr set_index
}
detailed_placement

# Read the constraints again, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(QUEUE_SDC)
set_propagated_clock [all_clocks]

# Free the scan enable, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Timing after the tree
puts "Queue clock tree: timing before repair"
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Give each port a buffer of its own where placement left none. Setup repair turns
# such a buffer into an inverter or takes it out on a tight path (dec_ready), so the
# buffers and the port nets are held from here on.
set port_buffers {}
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  if {[llength $loads] == 0} {
    continue
  }
  set first [get_cells -of_objects $loads]
  if {[llength $loads] == 1 && [string match BUF* [get_property $first ref_name]]} {
    lappend port_buffers $first
    continue
  }
  set index [llength $port_buffers]
  lappend port_buffers [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -buffer_name queue_port_buffer_$index -net_name queue_port_net_$index]
  puts "Queue ports: buffer added after [get_full_name $port]"
}
foreach port [all_outputs] {
  set net [get_nets -of_objects $port]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
  if {$driver ne "" && [string match BUF* [get_property $driver ref_name]]} {
    lappend port_buffers $driver
    continue
  }
  set index [llength $port_buffers]
  lappend port_buffers [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name $net] \
    -buffer_name queue_port_buffer_$index -net_name queue_port_net_$index]
  puts "Queue ports: buffer added before [get_full_name $port]"
}
set_dont_touch $port_buffers
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
puts "Queue ports: [llength $port_buffers] port buffers held"

# Stitch the chains again by leaf, now that the tree's leaves hold their flops
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Repair setup, then hold, at both corners. Each of the files' 1,408 write-port pins
# wants about 70 ps of hold padding at FF, and the rows nearest to them fill up: hold
# repair may use the delay cells, HB4xp67 about 35 ps at FF in 1.4 times the room of
# a BUFx2 of 13 ps
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold {*}$margins -repair_tns 100 -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)

# Move hold padding that stands across another register file from its pin into the rows
# above the pin's own file. One file of each set has rows beside its pins, and repair
# pads the lower pins of the file behind it from those rows, so each such pin crosses
# that file twice, where global route has M6 alone.
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend files $inst
  }
}
set files_top 0
foreach inst $files {
  set files_top [expr {max($files_top, [[$inst getBBox] yMax])}]
}
set row_above [expr {$files_top + round(1.2 * $dbu)}]
set moved 0
foreach inst $files {
  set file_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # Middle of the gap beside the pin
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set file_middle [expr {([$file_box xMin] + [$file_box xMax]) / 2}]
    set gap_x [expr {$pin_x < $file_middle ? $pin_x - round(1.1 * $dbu) : $pin_x + round(1.1 * $dbu)}]

    # Walk back along the padding
    set chain {}
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      set cell [$driver getInst]
      lappend chain $cell
      set net [[$cell findITerm A] getNet]
    }

    # Move each cell with another file between it and the pin
    foreach cell $chain {
      lassign [$cell getLocation] cell_x cell_y
      if {$cell_y >= $files_top} {
        continue
      }
      set low [expr {min($cell_x, $pin_x)}]
      set high [expr {max($cell_x, $pin_x)}]
      foreach other $files {
        set other_box [$other getBBox]
        if {[$other_box xMin] >= $low && [$other_box xMax] <= $high} {
          $cell setLocation $gap_x $row_above
          incr moved
          break
        }
      }
    }
  }
}
puts "Queue hold padding: $moved cells moved above their own register file"

# Size up the padding buffers that drive a byte mask
source [file join [file dirname [info script]] mask_buffers_ild_queue.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
puts "Queue clock tree: timing after repair"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
