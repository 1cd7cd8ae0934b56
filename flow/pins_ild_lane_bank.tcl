# Lane bank pins

source $::env(FLOW_DIR)/strip.tcl

# Place chunk and look-ahead pins on the north edge
set top [expr {$::strip(BANK_HEIGHT) - 0.096}]
foreach {name x} [bank_north_pins] {
  put_pin $name M5 $x $top
}

# Place write, exit-map and entry pins on the south edge
foreach {name x} [bank_south_pins] {
  put_pin $name M5 $x 0.096
}

check_pins_placed
