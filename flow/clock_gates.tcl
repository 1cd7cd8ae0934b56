# Clock gate copies

# Split each clock gate's registers by place into groups of at most 32, and give each
# group a copy of the gate beside it, with the same clock, enable and test enable, so
# that every gate drives its registers as a leaf of the tree. At the top, a fetch
# capture gate drives 296 registers along 180 um of the north strip, and the tree
# behind one gate made its clock 200 to 270 ps earlier than the registers', which the
# enable from the fetch ports could not meet.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size 32

# Find the gates and the registers each one drives
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gate_name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set count [expr {int(ceil([llength $sinks] / double($group_size)))}]
  if {$count < 2} {
    continue
  }
  set size [expr {int(ceil([llength $sinks] / double($count)))}]

  # Keep the first group on the gate, and give each further group a copy
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $sinks [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "${gate_name}_copy$index"]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts [format "Clock gate %s: %d registers in %d groups" $gate_name [llength $sinks] $count]
}
global_connect
detailed_placement
puts "Clock gates: $copies copies added to [llength $gates] gates"
