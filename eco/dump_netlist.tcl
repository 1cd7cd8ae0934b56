# Flat netlist dump

# Read the design from a database or from a gate netlist
if {[info exists ::env(DUMP_ODB)]} {
  read_db $::env(DUMP_ODB)
} else {
  foreach lef $::env(DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(DUMP_VERILOG)
  link_design $::env(DUMP_TOP)
}
set block [ord::get_db_block]

# Write ports, cells and their pins, one bit a line
set out [open $::env(DUMP_OUT) w]
set core [$block getCoreArea]
puts $out [join [list C [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "\t"]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  puts $out [join [list B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set location [$inst getLocation]
  puts $out [join [list I [$inst getName] [$master getName] [$master getType] \
    [lindex $location 0] [lindex $location 1] [$inst getPlacementStatus] [$master getWidth] [$master getHeight]] "\t"]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set x 0
    set y 0
    if {[$inst isPlaced]} {
      lassign [$iterm getAvgXY] found x y
    }
    puts $out [join [list P [$inst getName] [$mterm getName] [$mterm getIoType] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}] $x $y] "\t"]
  }
}
foreach net [$block getNets] {
  puts $out [join [list N [$net getName] [$net getSigType] [expr {[$net getWire] ne "NULL"}]] "\t"]
}
close $out
puts "Netlist dump: [llength [$block getInsts]] cells, [llength [$block getNets]] nets into $::env(DUMP_OUT)"
