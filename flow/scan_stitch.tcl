# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the cells once if the pin plan let the flow skip its first placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "Scan stitch: $unplaced cells unplaced, running a first global placement"
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Scan flops by domain, and the chain ports of each
source $::env(FLOW_DIR)/scan_common.tcl

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set longest 0
dict for {domain members} $flops {
  set chain_ports [dict get $ports $domain]
  set count [llength $chain_ports]
  set total [llength $members]

  # Sort the domain's flops into as many bands from south to north as it has chains
  set located {}
  foreach inst $members {
    lassign [centre $inst $dbu] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -real -index 2 $located]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count)}]
    set band [lrange $located $start [expr {$start + $size - 1}]]
    incr start $size

    # Walk the band away from the chain's ports on its lower half and back on its upper
    # half, so that each chain starts and ends on the side of its ports
    set port_index [lindex $chain_ports $chain]
    set port_box [[$block findBTerm "scan_in\[$port_index\]"] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set middle 0.0
    foreach entry $band {
      set middle [expr {$middle + [lindex $entry 1] / max(1, $size)}]
    }
    set outward [expr {$port_x < $middle ? "-increasing" : "-decreasing"}]
    set inward [expr {$port_x < $middle ? "-decreasing" : "-increasing"}]
    set half [expr {$size / 2}]
    set lower [lsort -real $outward -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -real $inward -index 1 [lrange $band $half end]]
    set order [concat $lower $upper]
    set order [lmap entry $order {lindex $entry 0}]

    # Never end a chain on a synchronizer's first stage
    set order [synchronizer_off_end $order $domain $domain_of $port_index]

    # Stitch from scan_in through every flop to scan_out
    set previous [port_net $block "scan_in\[$port_index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }
    set out_port [$block findBTerm "scan_out\[$port_index\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    $out_port connect $previous

    puts $report "chain $port_index domain $domain flops [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts [format "Scan stitch: chain %2d  %-5s %4d flops" $port_index $domain [llength $order]]
    set longest [expr {max($longest, [llength $order])}]
  }
}
close $report
puts "Scan stitch: longest chain $longest flops"
if {$longest > 400} {
  utl::warn FLW 934 "A scan chain holds $longest flops, over the limit of 400"
}
