# Partition views of one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without outside drivers, which the view would count into every arc
set ::ild_no_port_drivers 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model must not carry the source latency of the clock
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
puts "View $::env(VIEW_CORNER) of $::env(DESIGN_NAME) written to $::env(VIEWS_DIR)"
