# Lane bank, functional mode

# Core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Reset from the top's reset synchronizer
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Chunk and look-ahead from the capture FIFO heads
# The sequence and epoch bits fan out to all four banks and arrive last at the outer ones.
set late_chunk_inputs [get_ports {in_seq* in_epoch* la_data*}]
set_input_delay {*}$core -max 580 $late_chunk_inputs
set_input_delay {*}$core -min 0 $late_chunk_inputs
set look_ahead_inputs [get_ports {la_valid la_seq* la_epoch*}]
set_input_delay {*}$core -max 560 $look_ahead_inputs
set_input_delay {*}$core -min 0 $look_ahead_inputs
set chunk_inputs [get_ports {in_data* in_parity*}]
set_input_delay {*}$core -max 450 $chunk_inputs
set_input_delay {*}$core -min 0 $chunk_inputs
set_input_delay {*}$core -max 300 [get_ports epoch_now*]
set_input_delay {*}$core -min 0 [get_ports epoch_now*]

# Dispatch, gated by the redirect pins
set_input_delay {*}$core -max 800 [get_ports in_valid]
set_input_delay {*}$core -min 0 [get_ports in_valid]

# Mate stall register
set_input_delay {*}$core -max 350 [get_ports mate_stall]
set_input_delay {*}$core -min 0 [get_ports mate_stall]

# Entry offset from the resolver
set entry_inputs [get_ports {ent_valid ent_seq* ent_offset*}]
set_input_delay {*}$core -max 730 $entry_inputs
set_input_delay {*}$core -min 0 $entry_inputs

# Exit map to the resolver
set map_outputs [get_ports {map_valid map_seq* map_epoch* map_exit*}]
set_output_delay {*}$core -max 820 $map_outputs
set_output_delay {*}$core -min 0 $map_outputs

# Registered outputs to the top and the queue
set registered_outputs [get_ports {stop stall rw_req tail_count* wr_*}]
set_output_delay {*}$core -max 850 $registered_outputs
set_output_delay {*}$core -min 0 $registered_outputs

# Scan ports, idle in this mode
set_input_delay {*}$core -max 250 [get_ports scan_in*]
# The top of release 1.2 delivers scan_in up to 13 ps before the bank's clock
# reference at SS and 16 ps at FF, and the budget keeps 39 ps for a rebuilt top.
set_input_delay {*}$core -min -55 [get_ports scan_in*]
set_output_delay {*}$core -max 320 [get_ports scan_out*]
# The top takes scan_out up to 10 ps before its clock reference, and 10 ps more
# leaves room for a rebuilt top.
set_output_delay {*}$core -min -20 [get_ports scan_out*]
