# Top constraints resolved for flat timing

# Check the inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_DB FLAT_TOP_SPEF FLAT_TOP_SDC FLAT_RESOLVED_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 930 "Flat constraints need the setting $name"
  }
}
set run "$::env(FLAT_MODE) mode at $::env(FLAT_CORNER)"
set missing [lmap file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_DB) $::env(FLAT_TOP_SPEF) $::env(FLAT_TOP_SDC)] \
  {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing]} {
  foreach file $missing {
    puts "Flat constraints, $run: missing input $file"
  }
  utl::error FLW 931 "Flat constraints, $run: [llength $missing] inputs are missing, so nothing was written"
}

# Read the corner's cells and the partitions' views of that corner
puts "Flat constraints, $run: reading [llength $::env(FLAT_LIBS)] libraries"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
foreach {instance level} {u_bank0 ild_lane_bank u_bank1 ild_lane_bank u_bank2 ild_lane_bank u_bank3 ild_lane_bank
                           u_queue ild_queue} {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property [get_lib_cells -of_objects $cell] name] ne $level
      || [llength [get_cells -quiet $instance/*]]} {
    utl::error FLW 932 "Flat constraints, $run: $instance is not a view of $level"
  }
}
read_spef $::env(FLAT_TOP_SPEF)

# Resolve the mode's constraints on the top's own registers, as its sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
file mkdir [file dirname $::env(FLAT_RESOLVED_SDC)]
write_sdc -digits 6 $::env(FLAT_RESOLVED_SDC)

# Name the reference register of each clock
set references [dict create]
set stream [open $::env(FLAT_RESOLVED_SDC)]
while {[gets $stream line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $stream
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [expr {[dict exists $references $name] ? [dict keys [dict get $references $name]] : {}}]
  if {[llength $pins] != 1} {
    utl::error FLW 934 "Flat constraints, $run: $name has [llength $pins] reference pins ($pins), one expected"
  }
  set pin [get_pins $pins]
  if {[regexp {^(u_bank[0-3]|u_queue)/} [get_full_name $pin]]} {
    utl::error FLW 935 "Flat constraints, $run: the reference of $name, [get_full_name $pin], is not a register of the top"
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  puts "Flat constraints, $run: $name counts from [get_full_name $pin] at [format %.1f $arrival] ps,\
    mean [format %.1f [mean_clock_arrival $name]] ps over the top's registers"
}
puts "Flat constraints, $run: written to $::env(FLAT_RESOLVED_SDC)"
