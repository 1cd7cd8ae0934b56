# Scan chains stitched again by clock leaf

# The chains of placement run in location bands that ignore which leaf of the tree
# clocks each flop, so most shift paths cross between branches and need hold padding.
# Here every flop of one leaf (a gate copy, a leaf buffer, a late entry leaf) stands in
# one run, runs are joined by location, and a shift path crosses between branches only
# where one run ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/scan_common.tcl

# Instance, or port, that drives a flop's clock pin
proc clock_leaf {inst} {
  lassign [net_driver [[$inst findITerm CLK] getNet]] kind object
  if {$kind eq "port"} {
    return $object
  }
  return [[$object getInst] getName]
}

# Scan flop on a net's loads, if one takes it at SI
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# Single buffer or inverter that a net drives, if that is its only load
proc single_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Net that feeds a chain's first flop: the scan input's net, or the output of the
# port buffers behind it
proc chain_start {block index} {
  set net [port_net $block "scan_in\[$index\]"]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[scan_load $net] ne ""} {
      return $net
    }
    set buffer [single_buffer $net]
    if {$buffer eq ""} {
      break
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  utl::error FLW 935 "No scan flop behind scan_in\[$index\]"
}

# Pin that takes a chain's last flop: the input of the port buffer in front of the
# scan output, or the port itself. What drove it before is taken off at the next step.
proc chain_end {block index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  lassign [net_driver [$bterm getNet]] kind object
  if {$kind eq "pin" && [regexp {^(BUF|HB)} [[[$object getInst] getMaster] getName]]} {
    return [list pin [[$object getInst] findITerm A]]
  }
  return [list port $bterm]
}

# Free the nets and instances that are rewired, keeping their hold flags
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}

# Find every chain's start and end before any link changes
set starts [dict create]
set ends [dict create]
dict for {domain indices} $ports {
  foreach index $indices {
    dict set starts $index [chain_start $block $index]
    dict set ends $index [chain_end $block $index]
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set longest 0
set crossings 0
set old_nets [dict create]
dict for {domain members} $flops {
  set chain_ports [dict get $ports $domain]
  set count [llength $chain_ports]
  set total [llength $members]

  # Group the domain's flops by clock leaf, and order the leaves from south to north
  set leaves [dict create]
  foreach inst $members {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set located {}
  dict for {leaf insts} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set sorted {}
    foreach inst $insts {
      lassign [centre $inst $dbu] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend sorted [list $inst $x $y]
    }
    set size [llength $insts]
    lappend located [list $leaf [expr {$sum_x / $size}] [expr {$sum_y / $size}] [lsort -real -index 2 $sorted]]
  }
  set located [lsort -real -index 2 $located]

  # Fill the chains in turn with whole leaves, splitting a leaf only where a chain is full
  set queue {}
  foreach entry $located {
    foreach flop [lindex $entry 3] {
      lappend queue [list [lindex $entry 0] {*}$flop]
    }
  }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count)}]
    set members_of_chain [lrange $queue $start [expr {$start + $size - 1}]]
    incr start $size

    # Runs of one leaf each, at their centres
    set runs [dict create]
    foreach entry $members_of_chain {
      dict lappend runs [lindex $entry 0] [lrange $entry 1 3]
    }
    set run_list {}
    dict for {leaf entries} $runs {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      lappend run_list [list $leaf [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}] $entries]
    }

    # Walk the runs away from the chain's ports on the lower half and back on the
    # upper half, so that each chain starts and ends on the side of its ports
    set port_index [lindex $chain_ports $chain]
    set port_box [[$block findBTerm "scan_in\[$port_index\]"] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set middle 0.0
    foreach entry $members_of_chain {
      set middle [expr {$middle + [lindex $entry 2] / $size}]
    }
    set outward [expr {$port_x < $middle ? "-increasing" : "-decreasing"}]
    set inward [expr {$port_x < $middle ? "-decreasing" : "-increasing"}]
    set run_list [lsort -real -index 2 $run_list]
    set half [expr {[llength $run_list] / 2}]
    set run_list [concat [lsort -real $outward -index 1 [lrange $run_list 0 [expr {$half - 1}]]] \
      [lsort -real $inward -index 1 [lrange $run_list $half end]]]

    # Inside a run, go to the nearest flop each time
    set order {}
    set here_x $port_x
    set here_y $port_y
    foreach run $run_list {
      set left [lindex $run 3]
      while {[llength $left]} {
        set best 0
        set best_distance inf
        set position 0
        foreach entry $left {
          set distance [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
          if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $entry 0]
        set here_x [lindex $entry 1]
        set here_y [lindex $entry 2]
      }
    }
    set order [synchronizer_off_end $order $domain $domain_of $port_index]

    # Take each scan input off its old link
    set first [dict get $starts $port_index]
    set last [dict get $ends $port_index]
    foreach inst $order {
      set iterm [$inst findITerm SI]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set old_nets [$net getName] $net
        $iterm disconnect
      }
    }
    lassign $last kind object
    dict set old_nets [[$object getNet] getName] [$object getNet]
    $object disconnect

    # Stitch from the start net through every flop to the end pin
    set previous $first
    set previous_leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
      set leaf [clock_leaf $inst]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
    }
    $object connect $previous

    puts $report "chain $port_index domain $domain flops [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts [format "Scan restitch: chain %2d  %-5s %4d flops on %3d leaves" $port_index $domain [llength $order] \
      [llength $run_list]]
    set longest [expr {max($longest, [llength $order])}]
  }
}
close $report

# Remove the buffers and nets that fed the old links alone
set removed_cells 0
set removed_nets 0
while {[dict size $old_nets]} {
  set name [lindex [dict keys $old_nets] 0]
  set net [dict get $old_nets $name]
  dict unset old_nets $name
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        dict set old_nets [$input getName] $input
      }
      set held_insts [lsearch -all -inline -not -exact $held_insts $inst]
      odb::dbInst_destroy $inst
      incr removed_cells
    } else {
      $driver disconnect
    }
  }
  set held_nets [lsearch -all -inline -not -exact $held_nets $net]
  odb::dbNet_destroy $net
  incr removed_nets
}

# Hold again what was held
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

puts "Scan restitch: longest chain $longest flops, $crossings links between leaves, $removed_cells buffers and $removed_nets nets removed"
if {$longest > 400} {
  utl::error FLW 937 "A scan chain holds $longest flops, over the limit of 400"
}
