# Flat timing of the top with its partitions

# Check the inputs
set settings {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP_NETLIST FLAT_BANK_NETLIST
              FLAT_SPEF_DIR FLAT_QUEUE_NETLIST FLAT_QUEUE_SPEF FLAT_OUT}
foreach name $settings {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 910 "Flat timing needs the setting $name"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run "$mode mode at $corner"
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set partitions [concat $banks u_queue]
set spef_dir $::env(FLAT_SPEF_DIR)
set spef_files [concat $spef_dir/top.spef [lmap bank $banks {string cat $spef_dir/ $bank .spef}] \
  $spef_dir/joined.tsv]
set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) \
                $spef_files $::env(FLAT_QUEUE_NETLIST) $::env(FLAT_QUEUE_SPEF)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach file $missing {
    puts "Flat timing, $run: missing input $file"
  }
  utl::error FLW 911 "Flat timing, $run: [llength $missing] inputs are missing, so nothing was timed"
}
file mkdir $::env(FLAT_OUT)

# Read the libraries of the corner
puts "Flat timing, $run: reading [llength $::env(FLAT_LIBS)] libraries"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with one netlist per partition
puts "Flat timing, $run: linking"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_QUEUE_NETLIST)
if {![link_design -no_black_boxes ild_top]} {
  utl::error FLW 912 "Flat timing, $run: a cell of the netlists is in no library"
}

# See that every partition came in whole
foreach instance $partitions {
  set count [llength [get_cells -quiet $instance/*]]
  puts "Flat timing, $run: $instance holds $count cells"
  if {$count < 1000} {
    utl::error FLW 913 "Flat timing, $run: $instance holds $count cells, so its netlist was not linked"
  }
}
set macros [llength [get_cells -quiet -hier -filter "ref_name == fakeregfile_32x46"]]
puts "Flat timing, $run: $macros register file macros"
if {$macros != 16} {
  utl::error FLW 914 "Flat timing, $run: $macros register file macros linked, 16 expected"
}

# Read the top's parasitics with the joined nets, each bank's copy and the queue's
puts "Flat timing, $run: reading parasitics"
read_spef $spef_dir/top.spef
foreach bank $banks {
  read_spef -path $bank $spef_dir/$bank.spef
}
read_spef -path u_queue $::env(FLAT_QUEUE_SPEF)

# Check that the flat netlist holds every reference register of the resolved constraints
set references [dict create]
set stream [open $::env(FLAT_SDC)]
while {[gets $stream line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $stream
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    if {[get_pins -quiet $pin] eq ""} {
      utl::error FLW 924 "Flat timing, $run: the budgets of $clock count from $pin, which the flat netlist does not hold"
    }
    puts "Flat timing, $run: budgets of $clock count from $pin"
  }
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Clocks whose budgets have no reference among the top's own registers
set unreferenced [lmap clock [get_clocks *] {
  expr {[dict exists $references [get_name $clock]] ? [continue] : [get_name $clock]}
}]

# The register files have a typical view alone. The queue's constraints derate them
# by 10%, and the top's constraints do not name them, so the derate is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Take the time unit from the libraries
set units [with_output_to_variable text {report_units}]
if {![regexp {time 1(ps|ns)} $text -> unit]} {
  utl::error FLW 915 "Flat timing, $run: no time unit in the report of units"
}
set to_ps [expr {$unit eq "ps" ? 1.0 : 1000.0}]
if {![regexp {capacitance 1(fF|pF)} $text -> cap_unit]} {
  utl::error FLW 921 "Flat timing, $run: no capacitance unit in the report of units"
}
set to_ff [expr {$cap_unit eq "fF" ? 1.0 : 1000.0}]
proc ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.1f [expr {$value * $::to_ps}]
}
proc ns {value} {
  format %.3f [expr {$value * $::to_ps / 1000.0}]
}

# Each joined net must carry the wire of its top entry and of every bank port entry,
# once. A net read twice or in part fails the run here, because the driver count
# below does not see a bank port wire that is missing.
set joined_file [open $spef_dir/joined.tsv]
gets $joined_file
set joined 0
while {[gets $joined_file line] >= 0} {
  lassign [split $line \t] instance net ports top_pf parts_pf joined_pf
  if {![string is double -strict $joined_pf] || [get_nets -quiet $net] eq ""} {
    utl::error FLW 922 "Flat timing, $run: cannot check the joined net in '$line'"
  }
  with_output_to_variable text {report_net -digits 5 $net}
  if {![regexp {Wire capacitance: (\S+)} $text -> wire]} {
    utl::error FLW 922 "Flat timing, $run: no wire capacitance for $net"
  }
  set expected [expr {$joined_pf * 1000.0}]
  set read [expr {$wire * $to_ff}]
  puts "Flat timing, $run: $net of $instance ($ports) has [format %.5f $read] fF of wire,\
    [format %.5f $expected] fF expected"
  if {abs($read - $expected) > 0.001} {
    utl::error FLW 923 "Flat timing, $run: $net of $instance has [format %.5f $read] fF of wire and\
      [format %.5f $expected] fF in its entries, so its parasitics were not read once and whole"
  }
  incr joined
}
close $joined_file
puts "Flat timing, $run: $joined nets joined from the top and the banks read whole"

# Count the drivers without parasitics
puts "Flat timing, $run: checking parasitics"
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $::env(FLAT_OUT)/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 916 "Flat timing, $run: the parasitic annotation report could not be read"
}

# Outputs that drive nothing (a full adder's unused CON, the unused read bits of the
# register files) have no wire, so the extraction gives them none and they are left
# out. A name that cannot be found counts as loaded, so that it fails the run.
proc has_loads {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}
set unloaded 0
set loaded {}
set listing [string range $annotation 0 [string first "Found $partial partially" $annotation]-1]
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[has_loads $name]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded] + $unloaded != $unannotated} {
  utl::error FLW 920 "Flat timing, $run: [expr {[llength $loaded] + $unloaded}] of $unannotated drivers without\
    parasitics could be read from the annotation report"
}
set unannotated [llength $loaded]
puts "Flat timing, $run: $unannotated loaded drivers without parasitics ($unloaded drive nothing),\
  $partial with parasitics in part"

# Worst slack and total negative slack
puts "Flat timing, $run: timing"
proc report_value {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 917 "Flat timing: '$command' gave no value ($text)"
  }
  return $value
}
set summary [dict create \
  wns [report_value {report_wns} {wns max (\S+)}] \
  tns [report_value {report_tns} {tns max (\S+)}] \
  worst_setup [report_value {report_worst_slack -max} {worst slack max (\S+)}] \
  worst_hold [report_value {report_worst_slack -min} {worst slack min (\S+)}] \
  hold_tns [report_value {report_tns -min} {tns min (\S+)}]]

# Registers without a clock, each counted under its level
set unclocked [dict create]
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    set level top
    regexp {^(u_bank[0-3]|u_queue)/} [get_full_name $pin] -> level
    dict incr unclocked $level
  }
}
set unclocked_total [tcl::mathop::+ 0 {*}[dict values $unclocked]]

# Write the summary
set file [open $::env(FLAT_OUT)/summary.tsv w]
puts $file "mode\t$mode"
puts $file "corner\t$corner"
puts $file "wns_ps\t[ps [dict get $summary wns]]"
puts $file "tns_ns\t[ns [dict get $summary tns]]"
puts $file "worst_setup_ps\t[ps [dict get $summary worst_setup]]"
puts $file "worst_hold_ps\t[ps [dict get $summary worst_hold]]"
puts $file "hold_tns_ns\t[ns [dict get $summary hold_tns]]"
puts $file "unannotated_drivers\t$unannotated"
puts $file "unloaded_drivers\t$unloaded"
puts $file "partially_annotated_drivers\t$partial"
puts $file "unclocked_registers\t$unclocked_total"
dict for {clock pins} $references {
  puts $file "reference_$clock\t[join [dict keys $pins] ,]"
}
puts $file "unreferenced_clocks\t[llength $unreferenced]"
close $file
puts "Flat timing, $run: worst setup [ps [dict get $summary worst_setup]] ps, TNS [ns [dict get $summary tns]] ns,\
  worst hold [ps [dict get $summary worst_hold]] ps"

# Levels that a path passes, in order
proc path_levels {path_end} {
  set levels {}
  foreach point [get_property $path_end points] {
    set level top
    regexp {^(u_bank[0-3]|u_queue)/} [get_full_name [get_property $point pin]] -> level
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  join $levels " > "
}

# Ten worst setup and hold paths, one to an endpoint
set file [open $::env(FLAT_OUT)/paths.tsv w]
puts $file "check\trank\tslack_ps\tstart\tend\tlevels"
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path_end $ends {list [get_property $path_end slack] $path_end}]]
  set rank 0
  foreach entry [lrange $ranked 0 9] {
    lassign $entry slack path_end
    incr rank
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set levels [path_levels $path_end]
    puts $file "$check\t$rank\t[ps $slack]\t$start\t$end\t$levels"
    puts "Flat timing, $run: $check $rank [ps $slack] ps $start to $end ($levels)"
  }
}
close $file

# Buses between the levels: name, instances and pin patterns
set buses [list \
  chunk $banks {in_*} \
  look_ahead $banks {la_*} \
  epoch $banks {epoch_now*} \
  exit_map $banks {map_*} \
  entry $banks {ent_*} \
  write $banks {wr_*} \
  stall $banks {stall stop mate_stall rw_req tail_count*} \
  redirect u_queue {redirect_*} \
  credit u_queue {credit_return*} \
  status u_queue {level* perr_* done_*} \
  injection u_queue {inj_*}]

# Worst slack of each bus bit, from its pin on the partition. A pin that no path
# passes, such as a tied bit, has no slack at all.
proc pin_slack {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# Ends of the worst path through a pin, and whether a register file starts or ends it
proc path_through {pin delay} {
  set worst {}
  foreach path_end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {none none 0}
  }
  set macro 0
  foreach end [list [get_property $worst startpoint] [get_property $worst endpoint]] {
    if {![get_property $end is_port] && [get_property [get_property $end instance] ref_name] eq "fakeregfile_32x46"} {
      set macro 1
    }
  }
  list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $macro
}

puts "Flat timing, $run: bus slacks"
set bus_file [open $::env(FLAT_OUT)/buses.tsv w]
set pin_file [open $::env(FLAT_OUT)/bus_pins.tsv w]
puts $bus_file [join {bus instance bits setup_ps hold_ps setup_pin hold_pin setup_start setup_end setup_macro
  hold_start hold_end hold_macro untimed_pins} \t]
puts $pin_file "bus\tinstance\tpin\tdirection\tsetup_ps\thold_ps"
foreach {bus instances patterns} $buses {
  foreach instance $instances {
    set pins [get_pins [lmap pattern $patterns {string cat $instance / $pattern}]]
    set setup 1e30
    set hold 1e30
    set setup_pin none
    set hold_pin none
    set untimed {}
    foreach pin $pins {
      set pin_setup [pin_slack $pin slack_max]
      set pin_hold [pin_slack $pin slack_min]
      if {abs($pin_setup) > 1e20 && abs($pin_hold) > 1e20} {
        lappend untimed [get_full_name $pin]
      }
      if {$pin_setup < $setup} {
        set setup $pin_setup
        set setup_pin [get_full_name $pin]
      }
      if {$pin_hold < $hold} {
        set hold $pin_hold
        set hold_pin [get_full_name $pin]
      }
      puts $pin_file "$bus\t$instance\t[get_full_name $pin]\t[get_property $pin direction]\t[ps $pin_setup]\t[ps $pin_hold]"
    }
    set setup_path [expr {$setup_pin eq "none" ? {none none 0} : [path_through [get_pins $setup_pin] max]}]
    set hold_path [expr {$hold_pin eq "none" ? {none none 0} : [path_through [get_pins $hold_pin] min]}]
    puts $bus_file [join [list $bus $instance [llength $pins] [ps $setup] [ps $hold] $setup_pin $hold_pin \
      {*}$setup_path {*}$hold_path [join $untimed ,]] \t]
    puts "Flat timing, $run: $bus of $instance, [llength $pins] bits, setup [ps $setup] ps, hold [ps $hold] ps,\
      [llength $untimed] bits untimed"
  }
}
close $bus_file
close $pin_file

# Worst slack at the top's ports, by interface and direction
set port_groups {
  fetch in {fetch_valid* fetch_data*}
  fetch out {fetch_ready*}
  redirect in {redirect_*}
  decode out {dec_valid dec_tid dec_count* dec_data* dec_parity* dec_start* dec_end*}
  decode in {dec_ready}
  apb in {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
  apb out {apb_prdata* apb_pready apb_pslverr}
  scan in {scan_in*}
  scan out {scan_out*}
}
set file [open $::env(FLAT_OUT)/ports.tsv w]
puts $file [join {interface direction ports setup_ps hold_ps setup_port hold_port} \t]
foreach {interface direction patterns} $port_groups {
  set ports [get_ports $patterns]
  set setup 1e30
  set hold 1e30
  set setup_port none
  set hold_port none
  foreach port $ports {
    set port_setup [pin_slack $port slack_max]
    set port_hold [pin_slack $port slack_min]
    if {$port_setup < $setup} {
      set setup $port_setup
      set setup_port [get_full_name $port]
    }
    if {$port_hold < $hold} {
      set hold $port_hold
      set hold_port [get_full_name $port]
    }
  }
  puts $file [join [list $interface $direction [llength $ports] [ps $setup] [ps $hold] $setup_port $hold_port] \t]
  puts "Flat timing, $run: $interface ports, $direction, [llength $ports] bits, setup [ps $setup] ps ($setup_port),\
    hold [ps $hold] ps ($hold_port)"
}
close $file

# A run with missing parasitics or unclocked registers fails, after its figures are written
if {$unannotated || $partial} {
  utl::error FLW 918 "Flat timing, $run: $unannotated drivers lack parasitics and $partial have them in part\
    (annotation.txt lists them)"
}
if {$unclocked_total} {
  utl::error FLW 919 "Flat timing, $run: registers without a clock ($unclocked)"
}
if {[llength $unreferenced]} {
  utl::error FLW 925 "Flat timing, $run: the constraints give [join $unreferenced {, }] no reference pin, so the\
    budgets count from the flat design's registers"
}
puts "Flat timing, $run: done, figures in $::env(FLAT_OUT)"
