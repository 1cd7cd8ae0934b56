# Lane bank, scan shift mode

# Core clock at the tester rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Scan enable and test mode stay high while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Outside drive and load
# The timing views of the hardened block are written with ild_no_port_drivers set,
# because the view would otherwise count the clock driver into every arc.
if {![info exists ::ild_no_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every other port at a fifth of the shift period
set clocked_inputs [all_inputs -no_clocks]
set clocked_inputs [delete_from_list $clocked_inputs [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -max 2000 $clocked_inputs
set_input_delay {*}$core -min 0 $clocked_inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Ports wired to the top's pins, where the top's own share already takes a fifth
set_input_delay {*}$core -max 2250 [get_ports {scan_in*}]
# The top of release 1.2 delivers scan_in up to 13 ps before the bank's clock
# reference at SS and 16 ps at FF, and the budget keeps 39 ps for a rebuilt top.
set_input_delay {*}$core -min -55 [get_ports {scan_in*}]
set_output_delay {*}$core -max 2250 [get_ports {scan_out*}]
# The top takes scan_out up to 10 ps before its clock reference, and 10 ps more
# leaves room for a rebuilt top.
set_output_delay {*}$core -min -20 [get_ports {scan_out*}]
