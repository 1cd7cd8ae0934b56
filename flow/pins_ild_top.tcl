# Top pins

source $::env(FLOW_DIR)/strip.tcl

set width $::strip(TOP_WIDTH)
set height $::strip(TOP_HEIGHT)
set north [expr {$height - 0.096}]
set east [expr {$width - 0.096}]

# Place each fetch slot right above the chunk pins of its bank
for {set bank 0} {$bank < 4} {incr bank} {
  foreach {name x} [bank_north_pins] {
    set port ""
    if {$name eq "in_valid"} {
      set port "fetch_valid\[$bank\]"
    } elseif {[regexp {^in_data\[([0-9]+)\]$} $name -> bit]} {
      set port "fetch_data\[[expr {128 * $bank + $bit}]\]"
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> way bit]} {
      set port "scan_$way\[[expr {$::strip(BANK_SCAN_CHAINS) * $bank + $bit}]\]"
    }
    if {$port ne ""} {
      put_pin $port M5 [bank_to_top_x $bank $x] $north
    }
  }
}

# Place the clock, reset and fetch ready above the center column
set center_start [expr {$::strip(CENTER_X) + 1.0}]
set center_end [expr {$::strip(CENTER_X) + $::strip(CENTER_WIDTH) - 1.0}]
set center [list fetch_ready\[0\] rst_n clk fetch_ready\[1\]]
foreach {name x} [spread [list [list $center 1.0]] $center_start $center_end $::strip(M5_OFFSET) $::strip(M5_PITCH)] {
  put_pin $name M5 $x $north
}

# Place the decode window right below the queue's own pins
foreach {name x} [queue_south_pins] {
  put_pin $name M5 [expr {$::strip(QUEUE_X) + $x}] 0.096
}

# Place redirect and APB on the west edge of the middle channel, which leads them
# to the center column under the banks and leaves the north strip to the look-ahead
set channel_start [expr {$::strip(QUEUE_Y) + $::strip(QUEUE_HEIGHT) + 0.3}]
set channel_end [expr {$::strip(BANK_Y) - 0.3}]
set west [concat [bits redirect_valid 2] [bits redirect_offset 10] pclk presetn \
  apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] \
  [bits apb_prdata 32] apb_pready apb_pslverr]
foreach {name y} [spread [list [list $west 1.0]] $channel_start $channel_end $::strip(M4_OFFSET) $::strip(M4_PITCH)] {
  put_pin $name M4 0.096 $y
}

# Place the queue's scan chains beside it on the east edge
foreach {name y} [queue_east_pins] {
  regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> way bit
  put_pin "scan_$way\[[expr {$::strip(QUEUE_SCAN_BASE) + $bit}]\]" M4 $east [expr {$::strip(QUEUE_Y) + $y}]
}

# Place the top's own chains and test controls on the east edge of the middle channel
set test [list scan_en test_mode]
for {set chain $::strip(TOP_SCAN_BASE)} {$chain < $::strip(SCAN_CHAINS)} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach {name y} [spread [list [list $test 1.0]] $channel_start $channel_end $::strip(M4_OFFSET) $::strip(M4_PITCH)] {
  put_pin $name M4 $east $y
}

check_pins_placed
