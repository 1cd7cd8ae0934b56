# Scan chain helpers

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

# Mark first synchronizer stages: flops fed from another domain's flop within two
# gates, with buffers and inverters not counted, since hold repair may stand there
proc fed_from_other_domain {inst domain domain_of} {
  set pending [list [list [[$inst findITerm D] getNet] 0]]
  set steps 0
  while {[llength $pending] && $steps < 256} {
    incr steps
    lassign [lindex $pending 0] net gates
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      continue
    }
    set source [[lindex $driver 1] getInst]
    set source_name [$source getName]
    set master [[$source getMaster] getName]
    if {[dict exists $domain_of $source_name]} {
      if {[dict get $domain_of $source_name] ne $domain} {
        return 1
      }
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      set clock [$source findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set port [clock_port [$clock getNet]]
        if {$port ne "" && $port ne $domain} {
          return 1
        }
      }
      continue
    }
    if {[string match ICG* $master]} {
      continue
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      incr gates
    }
    if {$gates > 2} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [list [$iterm getNet] $gates]
      }
    }
  }
  return 0
}

# Move the last flop that is no synchronizer's first stage to the chain's end
proc synchronizer_off_end {order domain domain_of port_index} {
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
  return $order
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
