# Top port buffers at placement

# Move each port's buffer onto the port's own track, in the nearest row inside the core
# and clear of the partitions, before legalization. Global placement leaves them where
# the rows have room, up to 30 um along the edge, and their nets then jog in the
# 1.08 um margin under the queue and above the north strip, which has no room for them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set halo [expr {round(0.54 * $dbu)}]

# Collect the partitions' outlines with their halo
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set moved 0
set far 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[$inst getPlacementStatus] ni {PLACED SUGGESTED} || [[$inst getMaster] isBlock]} {
    continue
  }

  # Take the port's centre into the core
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]

  # Step out of a partition to its nearer edge that still has rows
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $row_height > $y0 && $y < $y1} {
      set below [expr {$y0 - $row_height}]
      if {$below >= [$core yMin] && ($y - $y0 < $y1 - $y || $y1 > [$core yMax] - $row_height)} {
        set y $below
      } else {
        set y $y1
      }
    }
  }

  # Snap to the rows, which start on the core's lower edge
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 10 * $dbu} {
    incr far
  }
  $inst setLocation $x $y
  incr moved
}
puts "Port buffers: $moved moved onto their ports, $far of them by more than 10 um"
