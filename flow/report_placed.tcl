# Placed timing at the slow corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack, then the worst endpoints with their logic depth
puts "Placed timing of $::env(DESIGN_NAME) at the slow corner"
report_wns
report_tns
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts [format "%9s %6s  %-48s %s" slack depth startpoint endpoint]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  puts [format "%9.1f %6d  %-48s %s" [get_property $path slack] [expr {[dict size $cells] - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Show the worst paths in full
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators
