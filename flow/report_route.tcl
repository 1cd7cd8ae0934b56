# Final timing of a partition, with the extracted parasitics read into each corner

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Slack and limits by corner
puts "Final timing of $::env(DESIGN_NAME)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner $::env(CORNERS) {
  puts "Final checks of $::env(DESIGN_NAME) at corner $corner"
  report_check_types -corner $corner -max_delay -min_delay -recovery -removal \
    -clock_gating_setup -clock_gating_hold -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_skew -hold
report_design_area
