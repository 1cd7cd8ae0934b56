# Queue pins

source $::env(FLOW_DIR)/strip.tcl

set width $::strip(QUEUE_WIDTH)
set height $::strip(QUEUE_HEIGHT)
set top [expr {$height - 0.096}]

# Drop each bank's write bus straight down from its own pins. Where the queue's
# outline cuts an outer bank's bus, the whole bus moves inward by whole M5 tracks
# until it clears the core margin, so it keeps its order and pitch and lands over
# the bank's own macro set; the top jogs it in the middle channel.
array set bus_width {valid 1 rewrite 1 pending 1 seq 6 epoch 4 data 128 parity 16 start 16 end 16}
set low $::strip(QUEUE_MARGIN)
set high [expr {$width - $::strip(QUEUE_MARGIN)}]
for {set bank 0} {$bank < 4} {incr bank} {
  set bus {}
  foreach {name x} [bank_south_pins] {
    if {[regexp {^wr_([a-z]+)(\[([0-9]+)\])?$} $name -> field - bit]} {
      lappend bus $field [expr {$bit eq "" ? 0 : $bit}] [expr {[bank_to_top_x $bank $x] - $::strip(QUEUE_X)}]
    }
  }
  set xs [lmap {field bit x} $bus {set x}]
  set first [tcl::mathfunc::min {*}$xs]
  set last [tcl::mathfunc::max {*}$xs]
  set shift 0.0
  if {$first < $low} {
    set shift [expr {ceil(($low - $first) / $::strip(M5_PITCH)) * $::strip(M5_PITCH)}]
  } elseif {$last > $high} {
    set shift [expr {-ceil(($last - $high) / $::strip(M5_PITCH)) * $::strip(M5_PITCH)}]
  }
  if {$shift != 0.0} {
    puts [format "Queue pins: write bus of bank %d moved %.3f um to stay inside the queue" $bank $shift]
  }
  foreach {field bit x} $bus {
    set index [expr {$bus_width($field) * $bank + $bit}]
    put_pin "bank_wr_$field\[$index\]" M5 [expr {$x + $shift}] $top
  }
}

# Place redirect, control and status pins under the center column
set center_start [expr {$::strip(CENTER_X) - $::strip(QUEUE_X) + 1.0}]
set center_end [expr {$center_start + $::strip(CENTER_WIDTH) - 2.0}]
set center [concat clk rst_n test_mode scan_en [bits redirect_valid 2] [bits redirect_offset 10] \
  inj_enable inj_thread [bits inj_byte 4] [bits credit_return 4] [bits level 14] \
  perr_valid perr_thread [bits perr_byte 5] done_valid done_tid [bits done_count 6]]
foreach {name x} [spread [list [list $center 1.0]] $center_start $center_end $::strip(M5_OFFSET) $::strip(M5_PITCH)] {
  put_pin $name M5 $x $top
}

# Place the decode window on the south edge
foreach {name x} [queue_south_pins] {
  put_pin $name M5 $x 0.096
}

# Place scan pins on the east edge
set east [expr {$width - 0.096}]
foreach {name y} [queue_east_pins] {
  put_pin $name M4 $east $y
}

check_pins_placed
