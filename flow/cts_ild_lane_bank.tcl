# Lane bank clock tree hooks, sourced before and after the tree is built

# Before the tree: clock wires priced as routed on M5, not by the platform's 51 ohm/um,
# and the trunks kept to M5 and M6, which have the least resistance
if {![info exists ::bank_tree_hook]} {
  set ::bank_tree_hook pre
  set_wire_rc -clock -layer M5
  set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
  return
}

# After the tree: read the constraints again, so that port budgets count from the
# mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# Free the scan enable, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# Clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement


# Timing after the tree
puts "Bank clock tree: timing before repair"
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Give each port a buffer of its own where placement left none, and hold the port
# buffers and nets. Setup repair takes the buffer out of a tight port path, as it did
# at mate_stall, whose load enables now sit behind clock gates.
set port_buffers {}
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  if {[llength $loads] == 0} {
    continue
  }
  set first [get_cells -of_objects $loads]
  if {[llength $loads] == 1 && [string match BUF* [get_property $first ref_name]]} {
    lappend port_buffers $first
    continue
  }
  set index [llength $port_buffers]
  lappend port_buffers [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -buffer_name bank_port_buffer_$index -net_name bank_port_net_$index]
  puts "Bank ports: buffer added after [get_full_name $port]"
}
foreach port [all_outputs] {
  set net [get_nets -of_objects $port]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
  if {$driver ne "" && [string match BUF* [get_property $driver ref_name]]} {
    lappend port_buffers $driver
    continue
  }
  set index [llength $port_buffers]
  lappend port_buffers [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name $net] \
    -buffer_name bank_port_buffer_$index -net_name bank_port_net_$index]
  puts "Bank ports: buffer added before [get_full_name $port]"
}
set_dont_touch $port_buffers
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
puts "Bank ports: [llength $port_buffers] port buffers held"

# Repair setup once before any register gets a later clock
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
repair_timing -setup {*}$margins -repair_tns 100 -verbose
estimate_parasitics -placement

# Registers that capture the resolver's entry ports: the 231 ps that the bank keeps for
# them can be short of the sequence match by clock spread and OCV, and most of them also
# drive the exit map. Give those that setup repair leaves short SLVT scan flops and a
# clock two buffers, about 35 ps at SS, later. Each of them stands that much after the
# bank's other registers, which sets the bank's clock skew, so a register that repair
# can close keeps its leaf. Setup and hold of the entry ports leave them a window of 10
# to 25 ps at SS, since OCV without common-path credit counts on the whole tree at both
# ends of a port path, and each later picosecond costs hold buffers at the entry pins,
# where the rows are already full. Sign-off lets port registers stand 5% of the period
# off the mean.
set late_paths [find_timing_paths -from [get_ports {ent_valid ent_seq* ent_offset*}] -path_delay max \
  -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
set late_clock_pins [dict create]
set late_flops {}
foreach path $late_paths {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    continue
  }
  set flop [get_cells -of_objects $end]
  set master [get_property [get_lib_cells -of_objects $flop] name]
  if {![string match SDFH* $master]} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} fast_master
  if {$fast_master ne $master} {
    replace_cell $flop [lindex [get_lib_cells */$fast_master] 0]
  }
  lappend late_flops $flop
  set clock_pin [get_pins -of_objects $flop -filter "name==CLK"]
  dict set late_clock_pins [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
}
set late_index 0
dict for {net pins} $late_clock_pins {
  # Size the buffer to its registers, so that their clock slew stays that of the leaves
  set count [dict size $pins]
  if {$count <= 4} {
    set size BUFx2
  } elseif {$count <= 10} {
    set size BUFx4f
  } elseif {$count <= 16} {
    set size BUFx6f
  } else {
    set size BUFx12f
  }
  set leaf [insert_buffer -buffer_cell ${size}_ASAP7_75t_SL -load_pins [dict keys $pins] \
    -buffer_name bank_late_leaf_$late_index -net_name bank_late_leaf_$late_index]
  set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins -of_objects $leaf -filter "direction==input"] \
    -buffer_name bank_late_delay_$late_index -net_name bank_late_delay_$late_index]
  set_dont_touch [list $leaf $delay]
  incr late_index
}

puts "Bank clock tree: [llength $late_flops] entry-port registers on $late_index later clock nets"
estimate_parasitics -placement

# Stitch the chains again by leaf, now that the gate copies, leaf buffers and late
# entry leaves hold their flops
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Repair setup at both corners with these registers locked, since the repair would
# otherwise trade their SLVT flops back for area, then hold with them free, so that
# hold buffers can stand at their D pins. Hold repair may take the delay cells.
set_dont_touch $late_flops
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_touch $late_flops
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold {*}$margins -repair_tns 100 -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
set_dont_touch $late_flops
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
puts "Bank clock tree: timing after repair"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
