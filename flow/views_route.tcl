# Partition views of one corner, from the routed layout

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without outside drivers, which the view would count into every arc,
# and with port budgets against the built tree
set ::ild_no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model must not carry the source latency of the clock
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
puts "View $::env(VIEW_CORNER) of $::env(DESIGN_NAME) written to $::env(VIEWS_DIR)"
