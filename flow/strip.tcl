# Strip geometry shared by the levels

# Floorplan numbers from the make include
foreach name {BANK_WIDTH BANK_HEIGHT BANK_MARGIN QUEUE_INSET QUEUE_HEIGHT QUEUE_MARGIN
              MACRO_PITCH TOP_EDGE MATE_GAP CENTER_WIDTH MIDDLE_CHANNEL NORTH_STRIP} {
  set ::strip($name) $::env($name)
}

# Scan chains of each level, from the RTL's parameter package
set package [open $::env(PROJECT_DIR)/rtl/ild_pkg.sv]
set text [read $package]
close $package
foreach name {BANK_SCAN_CHAINS QUEUE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $text -> count]} {
    utl::error FLW 902 "$name is not in the parameter package"
  }
  set ::strip($name) $count
}
set ::strip(QUEUE_SCAN_BASE) [expr {4 * $::strip(BANK_SCAN_CHAINS)}]
set ::strip(TOP_SCAN_BASE) [expr {$::strip(QUEUE_SCAN_BASE) + $::strip(QUEUE_SCAN_CHAINS)}]
set ::strip(SCAN_CHAINS) [expr {$::strip(TOP_SCAN_BASE) + $::strip(TOP_SCAN_CHAINS)}]

# Position on the M5 and M4 track grid (pitch 0.048) with the given offset, the
# nearest one or the next one down
proc on_grid {x offset {rounding round}} {
  set track [expr "${rounding}((\$x - \$offset) / 0.048 + 1e-9)"]
  return [format %.3f [expr {$track * 0.048 + $offset}]]
}

# Partitions in the top, lower left corners, each put where its own pin tracks meet
# the top's, so that the block needs no shift when it is placed. A mirrored bank's
# pins lie at its width less their offset, so its east edge takes the half pitch, and
# it moves west rather than out of the core.
set ::strip(ROW_WIDTH) [expr {4 * $::strip(BANK_WIDTH) + 2 * $::strip(MATE_GAP) + $::strip(CENTER_WIDTH)}]
set ::strip(QUEUE_X) [on_grid [expr {$::strip(TOP_EDGE) + $::strip(QUEUE_INSET)}] 0]
set ::strip(QUEUE_Y) [on_grid [expr {$::strip(TOP_EDGE) + 0.024}] 0]
set ::strip(QUEUE_WIDTH) [expr {$::strip(ROW_WIDTH) - 2 * $::strip(QUEUE_INSET)}]
set ::strip(BANK_Y) [expr {$::strip(TOP_EDGE) + $::strip(QUEUE_HEIGHT) + $::strip(MIDDLE_CHANNEL)}]
set x $::strip(TOP_EDGE)
foreach bank {0 1 2 3} gap [list $::strip(MATE_GAP) $::strip(CENTER_WIDTH) $::strip(MATE_GAP) 0] {
  if {$bank % 2} {
    set ::strip(BANK_X,$bank) [expr {[on_grid [expr {$x + $::strip(BANK_WIDTH)}] 0.024 floor] - $::strip(BANK_WIDTH)}]
  } else {
    set ::strip(BANK_X,$bank) [on_grid $x 0]
  }
  set x [expr {$x + $::strip(BANK_WIDTH) + $gap}]
}
set ::strip(CENTER_X) [expr {$::strip(BANK_X,1) + $::strip(BANK_WIDTH)}]
set ::strip(TOP_WIDTH) [expr {$::strip(ROW_WIDTH) + 2 * $::strip(TOP_EDGE)}]
set ::strip(TOP_HEIGHT) [expr {$::strip(BANK_Y) + $::strip(BANK_HEIGHT) + $::strip(NORTH_STRIP) + $::strip(TOP_EDGE)}]

# Odd banks are mirrored, so each pair faces its own mate
proc bank_orient {bank} {
  if {$bank % 2} {
    return MY
  }
  return R0
}

# Bank pin x in top coordinates
proc bank_to_top_x {bank x} {
  if {$bank % 2} {
    return [expr {$::strip(BANK_X,$bank) + $::strip(BANK_WIDTH) - $x}]
  }
  return [expr {$::strip(BANK_X,$bank) + $x}]
}

# Bus bits in ascending order
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Bank north edge: chunk bytes, then look-ahead bytes
proc bank_north_groups {} {
  set misc [concat clk rst_n test_mode scan_en [bits scan_in $::strip(BANK_SCAN_CHAINS)] \
    [bits scan_out $::strip(BANK_SCAN_CHAINS)]]
  set chunk [concat in_valid [bits in_seq 6] [bits in_epoch 4]]
  for {set byte 0} {$byte < 16} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend chunk "in_data\[[expr {8 * $byte + $bit}]\]"
    }
    lappend chunk "in_parity\[$byte\]"
  }
  set ahead [concat la_valid [bits la_seq 6] [bits la_epoch 4] [bits la_data 112]]
  return [list [list $misc 0.08] [list $chunk 0.50] [list $ahead 0.42]]
}

# Bank south edge: write bus by byte, then exit map, entry and stall pins at the
# mate's end, which is the center's end for the outer banks
proc bank_write_bus {} {
  set bus [concat wr_valid wr_rewrite wr_pending [bits wr_seq 6] [bits wr_epoch 4]]
  for {set byte 0} {$byte < 16} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend bus "wr_data\[[expr {8 * $byte + $bit}]\]"
    }
    lappend bus "wr_parity\[$byte\]" "wr_start\[$byte\]" "wr_end\[$byte\]"
  }
  return $bus
}

proc bank_south_groups {} {
  set map [concat map_valid [bits map_seq 6] [bits map_epoch 4] [bits map_exit 80] \
    ent_valid [bits ent_seq 6] [bits ent_offset 4] [bits epoch_now 4] \
    stall stop mate_stall rw_req [bits tail_count 2]]
  return [list [list {} 0.50] [list [bank_write_bus] 0.32] [list $map 0.18]]
}

# Lower left x of register file macro m under a bank, in the bank's own coordinates.
# A set is centred under its bank's write bus, so that macro m lies under bytes 4m
# to 4m+3, and macro 0 stands farthest from the mate.
proc macro_x {macro width} {
  set xs [lmap {name x} [bank_south_pins] {
    if {![string match wr_* $name]} continue
    set x
  }]
  set center [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set span [expr {$width + 3 * $::strip(MACRO_PITCH)}]
  return [expr {$center - $span / 2.0 + $macro * $::strip(MACRO_PITCH)}]
}

# Pin centres on one edge, spread over a span in the order given
proc spread {groups start end offset pitch} {
  set positions {}
  set from $start
  foreach group $groups {
    lassign $group names share
    set to [expr {$from + $share * ($end - $start)}]
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count)}]
    set index 0
    foreach name $names {
      set x [expr {$from + ($index + 0.5) * $step}]
      set track [expr {round(($x - $offset) / $pitch)}]
      lappend positions $name [expr {$offset + $track * $pitch}]
      incr index
    }
    set from $to
  }
  return $positions
}

# Vertical pin tracks on M5
set ::strip(M5_OFFSET) 0.012
set ::strip(M5_PITCH) 0.048
set ::strip(M4_OFFSET) 0.012
set ::strip(M4_PITCH) 0.048

proc bank_north_pins {} {
  set start $::strip(BANK_MARGIN)
  set end [expr {$::strip(BANK_WIDTH) - $::strip(BANK_MARGIN)}]
  return [spread [bank_north_groups] $start $end $::strip(M5_OFFSET) $::strip(M5_PITCH)]
}

proc bank_south_pins {} {
  set start $::strip(BANK_MARGIN)
  set end [expr {$::strip(BANK_WIDTH) - $::strip(BANK_MARGIN)}]
  return [spread [bank_south_groups] $start $end $::strip(M5_OFFSET) $::strip(M5_PITCH)]
}

# Queue south edge: the decode window byte by byte around the middle
proc queue_south_pins {} {
  set window [concat dec_valid dec_tid [bits dec_count 6]]
  for {set byte 0} {$byte < 32} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend window "dec_data\[[expr {8 * $byte + $bit}]\]"
    }
    lappend window "dec_parity\[$byte\]" "dec_start\[$byte\]" "dec_end\[$byte\]"
  }
  lappend window dec_ready
  set middle [expr {$::strip(QUEUE_WIDTH) / 2}]
  set start [expr {$middle - 45.0}]
  set end [expr {$middle + 45.0}]
  return [spread [list [list $window 1.0]] $start $end $::strip(M5_OFFSET) $::strip(M5_PITCH)]
}

# Queue east edge: scan chains
proc queue_east_pins {} {
  set scan [concat [bits scan_in $::strip(QUEUE_SCAN_CHAINS)] [bits scan_out $::strip(QUEUE_SCAN_CHAINS)]]
  set start $::strip(QUEUE_MARGIN)
  set end [expr {$::strip(QUEUE_HEIGHT) - $::strip(QUEUE_MARGIN)}]
  return [spread [list [list $scan 1.0]] $start $end $::strip(M4_OFFSET) $::strip(M4_PITCH)]
}

# Place one pin by its centre
proc put_pin {name layer x y} {
  if {$layer eq "M5"} {
    set size {0.024 0.192}
  } else {
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# Report ports that no rule placed
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 901 "Ports without a place in the pin plan: [lrange $missing 0 20]"
  }
  puts "Pin plan: every port placed"
}
