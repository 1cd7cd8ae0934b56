# Setup repair after placement, before legalization

# Functional mode again, after the scan enable's buffer tree
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -verbose
