# Carry fence of the top

# Each thread's carry decoder and resolver go to the center column for global
# placement, with every cell whose loads lie only among their registers. The
# column spans from the middle channel to the north edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers of the fence, by name
proc fence_register {name} {
  return [regexp {^g_thread\[[01]\]\.u_(carry|resolver)\.} [string map {\\ {}} $name]]
}

# Whether an instance belongs to the fence: a register by name, a macro never,
# a logic cell when all its loads belong
set ::fence_member [dict create]
proc fence_member {inst} {
  set name [$inst getName]
  if {[dict exists $::fence_member $name]} {
    return [dict get $::fence_member $name]
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    dict set ::fence_member $name [fence_register $name]
    return [dict get $::fence_member $name]
  }
  dict set ::fence_member $name 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {![fence_member [$load getInst]]} {
        return 0
      }
      incr loads
    }
  }
  dict set ::fence_member $name [expr {$loads > 0}]
  return [dict get $::fence_member $name]
}
interp recursionlimit {} 100000

# Region over the center column, clear of the partitions' halos
set x0 [expr {$::strip(CENTER_X) + 0.6}]
set x1 [expr {$::strip(CENTER_X) + $::strip(CENTER_WIDTH) - 0.6}]
set y0 [expr {$::strip(QUEUE_Y) + $::strip(QUEUE_HEIGHT) + 0.6}]
set y1 [expr {$::strip(TOP_HEIGHT) - $::strip(TOP_EDGE)}]
set region [odb::dbRegion_create $block carry_fence]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region carry_fence]

# Members
set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[fence_member $inst]} {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
}
puts [format "Carry fence: %d cells, %.1f um2, on %.1f um2 (x %.2f to %.2f, y %.2f to %.2f)" \
  $count $area [expr {($x1 - $x0) * ($y1 - $y0)}] $x0 $x1 $y0 $y1]
