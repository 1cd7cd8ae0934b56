# Test enable trees and clock gate copies

# Lift the functional mode's constants on scan_en and test_mode for the repair that
# follows, because the timer drops the slew and load checks of a constant net, and
# the scan enable's thousands of loads and the gates' test enables would then get no
# buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]

# Copy the clock gates to their registers here, so that the repair buffers the
# copies' enables and test enables as well
source $::env(FLOW_DIR)/clock_gates.tcl
