# Top level, scan shift mode

# Core and APB clocks at the tester rate
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Scan enable and test mode stay high while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Outside drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# APB ports and chain 99 at a fifth of the shift period
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[99]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[99]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Core ports at a fifth of the shift period
set core_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {rst_n presetn scan_en test_mode}]]
set core_inputs [delete_from_list $core_inputs $apb_inputs]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB and core crossings
# Every crossing goes through a two-flop synchronizer or is held data that a
# synchronized handshake qualifies, so it is bounded to keep its skew under a core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# A crossing has no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge, read data and core reset state reach the APB side the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# A crossing has no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Asynchronous resets
# Both resets are asserted at any time and reach only reset synchronizers and the
# port gates of fetch_ready, dec_valid and apb_pready, so they get a bound, not a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
