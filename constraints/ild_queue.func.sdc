# Queue, functional mode

# Core clock
create_clock -name core_clk -period 1111 [get_ports clk]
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
# Scan enable and test mode stay low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Outside drive and load
# The timing views of the hardened block are written with ild_no_port_drivers set,
# because the view would otherwise count the clock driver into every arc.
if {![info exists ::ild_no_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
# Each input's hold budget lies 14 ps or more below the earliest arrival that the top
# delivers at FF, which covers the 12 ps hold margin that the top repairs to.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Reset from the top's reset synchronizer
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 30 [get_ports rst_n]

# Bank write ports, from the banks' write registers
set_input_delay {*}$core -max 400 [get_ports bank_wr_*]
# The banks' write registers launch after the queue's reference, and the top delivers
# these no earlier than 54 ps at FF. A hold budget of 40 ps takes most of the hold
# padding off the register file write inputs.
set_input_delay {*}$core -min 40 [get_ports bank_wr_*]

# Parity injection controls from the top's synchronizers
set inject_inputs [get_ports {inj_enable inj_thread inj_byte*}]
set_input_delay {*}$core -max 400 $inject_inputs
set_input_delay {*}$core -min 55 $inject_inputs

# Redirect, straight from the top pins
# The top delivers redirect_valid 6 ps later than its former budget of 710 ps allowed
set_input_delay {*}$core -max 720 [get_ports redirect_valid*]
# The earliest redirect valid bit reached the queue at 13.5 ps at SS on a rebuilt top, 22 ps
# before the release 1.1 top, so it keeps a hold budget of 0 ps.
set_input_delay {*}$core -min 0 [get_ports redirect_valid*]
set_input_delay {*}$core -max 830 [get_ports redirect_offset*]
set_input_delay {*}$core -min 35 [get_ports redirect_offset*]

# Decode ready, straight from the top pin
set_input_delay {*}$core -max 650 [get_ports dec_ready]
set_input_delay {*}$core -min -10 [get_ports dec_ready]

# Decode window, gated by the reset, to the south edge pins
set window_outputs [get_ports {dec_valid dec_tid dec_count* dec_data* dec_parity* dec_start* dec_end*}]
set_output_delay {*}$core -max 480 $window_outputs
# The top takes the decode window and scan_out up to 2 ps before the reference, so
# both keep a hold budget of -10 ps
set_output_delay {*}$core -min -10 $window_outputs

# Status registers to the top
set registered_outputs [get_ports {credit_return* level* perr_* done_*}]
set_output_delay {*}$core -max 850 $registered_outputs
set_output_delay {*}$core -min 0 $registered_outputs

# Scan ports, idle in this mode
set_input_delay {*}$core -max 250 [get_ports scan_in*]
# Keep -10 ps here. At 0 ps the top's hold repair after routing buffered every scan_in
# at the queue's centre, and the detour took these pins 590 ps past their setup budget.
set_input_delay {*}$core -min -10 [get_ports scan_in*]
# The scan outputs cross the die to the top's scan_out pins, for which the top needed
# 327 ps at SS, so 53 ps more leaves room for a rebuilt top. The queue keeps 288 ps.
set_output_delay {*}$core -max 380 [get_ports scan_out*]
set_output_delay {*}$core -min -10 [get_ports scan_out*]
