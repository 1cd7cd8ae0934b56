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

# Driver of a net, as an instance terminal or a port
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops of each clock domain
set domain_of [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 930 "Scan flop [$inst getName] has no clock port behind it"
  }
  dict set domain_of [$inst getName] $port
  dict lappend flops $port $inst
}

# Mark first synchronizer stages: flops fed from another domain within two gates
proc fed_from_other_domain {inst domain domain_of} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {[lindex $driver 0] ne "pin"} {
        continue
      }
      set source [[lindex $driver 1] getInst]
      set source_name [$source getName]
      if {[dict exists $domain_of $source_name]} {
        if {[dict get $domain_of $source_name] ne $domain} {
          return 1
        }
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$source getMaster] getName]]} {
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Read the chain ports of each domain, such as "clk:0-19 pclk:99"
set ports [dict create]
foreach entry $::env(SCAN_CHAIN_PORTS) {
  lassign [split $entry :] domain range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ports $domain $index
  }
}
foreach domain [dict keys $flops] {
  if {![dict exists $ports $domain]} {
    utl::error FLW 931 "Clock domain $domain has scan flops but no chain ports"
  }
}

# Centre of an instance in microns
proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Net on a flop's output, made if the flop drove nothing
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Net on a port, made if synthesis left the port without one
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "Scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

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
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![fed_from_other_domain [lindex $order $index] $domain $domain_of]} {
        break
      }
    }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }
    if {[llength $order] && [fed_from_other_domain [lindex $order end] $domain $domain_of]} {
      utl::error FLW 933 "Chain $port_index holds only synchronizer first stages"
    }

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
