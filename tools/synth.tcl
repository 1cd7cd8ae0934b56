# Level synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin and the platform's usual exclusions
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity
# Each level is built as a block, because otherwise synthesis re-encodes words whose
# power-up value it may choose, and the proof from any start state then fails.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -block

# Port budgets count from the mean clock arrival at the registers, not from the
# clock pin, so the estimate must not move them by the depth of the clock tree.
set_layout_estimate -figures {latency 0}

# Read the RTL, partitions below the top as black boxes
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design

# Hold the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Keeping [llength $gates] instantiated clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the stages for the equivalence check
synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/$top.cells.txt
report_checks -path_count 5 > $out/$top.paths.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
