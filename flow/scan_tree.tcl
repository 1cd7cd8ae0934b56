# Scan enable tree

# Lift the functional mode's constant on scan_en for the repair that follows,
# because the timer drops the slew and load checks of a constant net and the
# enable's thousands of loads would then get no buffer tree.
unset_case_analysis [get_ports scan_en]
