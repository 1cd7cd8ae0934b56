# Top level, functional mode

# Core and APB clocks
create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Scan enable and test mode stay low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Outside drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Fetch, north edge
set_input_delay {*}$core -max 450 [get_ports {fetch_valid* fetch_data*}]
set_input_delay {*}$core -min 0 [get_ports {fetch_valid* fetch_data*}]
set_output_delay {*}$core -max 500 [get_ports fetch_ready*]
set_output_delay {*}$core -min 0 [get_ports fetch_ready*]

# Redirect, west edge
set_input_delay {*}$core -max 600 [get_ports redirect_*]
set_input_delay {*}$core -min 0 [get_ports redirect_*]

# Decode, south edge
set_output_delay {*}$core -max 420 [get_ports {dec_valid dec_tid dec_count* dec_data* dec_parity* dec_start* dec_end*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_tid dec_count* dec_data* dec_parity* dec_start* dec_end*}]
set_input_delay {*}$core -max 560 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# APB, west edge
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports, idle in this mode, with chain 99 in the APB domain
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[99]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[99]}]]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 100 [get_ports {scan_in[99]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[99]}]
set_output_delay {*}$apb -max 100 [get_ports {scan_out[99]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[99]}]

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
