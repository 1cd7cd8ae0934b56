# Hold slack of every endpoint

# Check the inputs
foreach name {MARGIN_RUN MARGIN_LIBS MARGIN_SDC MARGIN_PARASITICS MARGIN_OUT MARGIN_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 930 "Hold margin needs the setting $name"
  }
}
set run $::env(MARGIN_RUN)
set parasitics $::env(MARGIN_PARASITICS)
set flat [expr {[info exists ::env(MARGIN_FLAT_SPEF_DIR)] && $::env(MARGIN_FLAT_SPEF_DIR) ne ""}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set inputs [concat $::env(MARGIN_LIBS) $::env(MARGIN_SDC)]
if {$flat} {
  set spef_dir $::env(MARGIN_FLAT_SPEF_DIR)
  lappend inputs $::env(MARGIN_TOP_NETLIST) $::env(MARGIN_BANK_NETLIST) $::env(MARGIN_QUEUE_NETLIST) \
    $::env(MARGIN_QUEUE_SPEF) $spef_dir/top.spef {*}[lmap bank $banks {string cat $spef_dir/ $bank .spef}]
} else {
  lappend inputs $::env(MARGIN_DB)
  if {$parasitics eq "global_route"} {
    lappend inputs $::env(MARGIN_GUIDE) $::env(MARGIN_RC)
  } else {
    lappend inputs $parasitics
  }
}
set missing [lmap file $inputs {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing]} {
  utl::error FLW 931 "Hold margin, $run: missing inputs [join $missing {, }]"
}

# Read the libraries of the fast corner
puts "Hold margin, $run: reading [llength $::env(MARGIN_LIBS)] libraries"
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}

# Load the layout or, flat, the netlists of every level
if {$flat} {
  read_verilog $::env(MARGIN_TOP_NETLIST)
  read_verilog $::env(MARGIN_BANK_NETLIST)
  read_verilog $::env(MARGIN_QUEUE_NETLIST)
  if {![link_design -no_black_boxes ild_top]} {
    utl::error FLW 932 "Hold margin, $run: a cell of the netlists is in no library"
  }
  read_spef $spef_dir/top.spef
  foreach bank $banks {
    read_spef -path $bank $spef_dir/$bank.spef
  }
  read_spef -path u_queue $::env(MARGIN_QUEUE_SPEF)
} else {
  read_db $::env(MARGIN_DB)
}

# Constraints against the built tree, with scan enable free as the flow's repair has it
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
if {$flat} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
}

# Parasitics: the global routes' estimate or a SPEF
if {$flat} {
  puts "Hold margin, $run: flat parasitics from $spef_dir"
} elseif {$parasitics eq "global_route"} {
  if {![grt::have_routes]} {
    read_guides $::env(MARGIN_GUIDE)
  }
  source $::env(MARGIN_RC)
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

# Every driver with a load must carry its wire. Outputs that drive nothing have no
# wire in any extraction, so they are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 933 "Hold margin, $run: the parasitic annotation report could not be read"
}
set loaded 0
set listing [string range $annotation 0 [string first "Found $partial partially" $annotation]-1]
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$driver eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
    incr loaded
  }
}
puts "Hold margin, $run: $unannotated drivers without parasitics, $loaded of them loaded, $partial in part"
if {$loaded || $partial} {
  utl::error FLW 935 "Hold margin, $run: $loaded loaded drivers lack parasitics and $partial have them in part"
}

# Take the time unit from the libraries
with_output_to_variable units {report_units}
if {![regexp {time 1(ps|ns)} $units -> unit]} {
  utl::error FLW 934 "Hold margin, $run: no time unit in the report of units"
}
set to_ps [expr {$unit eq "ps" ? 1.0 : 1000.0}]
set limit [expr {$::env(MARGIN_LIMIT) / $to_ps}]

# Partitions count as ports at the top
proc is_partition {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  expr {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] name] in {ild_lane_bank ild_queue}}
}

# Worst hold path of every endpoint under the limit
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set file [open $::env(MARGIN_OUT).new w]
puts $file "endpoint\tstartpoint\tclass\tslack_ps"
set count 0
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if {[get_property $end is_port]} {
    set class port
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    set class scan
  } elseif {[get_property $start is_port] || [is_partition $start] || [is_partition $end]} {
    set class port
  } else {
    set class register
  }
  puts $file "[get_full_name $end]\t[get_full_name $start]\t$class\t[format %.2f [expr {$slack * $to_ps}]]"
  incr count
}

# Flat, a partition's output port is no endpoint, so its pin gives the worst hold
# slack of the paths through it
if {$flat} {
  foreach pin [get_pins -quiet [lmap instance [concat $banks u_queue] {string cat $instance /*}]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20 || $slack > $limit} {
      continue
    }
    puts $file "[get_full_name $pin]\tthrough\tport\t[format %.2f [expr {$slack * $to_ps}]]"
    incr count
  }
}
close $file
file rename -force $::env(MARGIN_OUT).new $::env(MARGIN_OUT)
with_output_to_variable worst {report_worst_slack -min}
puts "Hold margin, $run: [string trim $worst]"
puts "Hold margin, $run: $count endpoints under $::env(MARGIN_LIMIT) ps written to $::env(MARGIN_OUT)"
