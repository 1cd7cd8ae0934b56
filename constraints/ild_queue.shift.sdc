# Queue, scan shift mode

# Core clock at the tester rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register file macros have a typical view alone
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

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
set_input_delay {*}$core -max 2250 [get_ports {scan_in* redirect_* dec_ready}]

# Hold budgets as in functional mode
# The top delivers every input in this mode as early as in functional mode at FF.
set_input_delay {*}$core -min 30 [get_ports rst_n]
set_input_delay {*}$core -min 40 [get_ports bank_wr_*]
set_input_delay {*}$core -min 55 [get_ports {inj_enable inj_thread inj_byte*}]
set_input_delay {*}$core -min 0 [get_ports redirect_valid*]
set_input_delay {*}$core -min 35 [get_ports redirect_offset*]
set_input_delay {*}$core -min -10 [get_ports dec_ready]
set_input_delay {*}$core -min -10 [get_ports scan_in*]
set_output_delay {*}$core -max 2250 [get_ports {scan_out*}]
set_output_delay {*}$core -min -10 [get_ports {scan_out* dec_valid dec_tid dec_count* dec_data* dec_parity* dec_start* dec_end*}]
