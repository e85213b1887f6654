# lovage_dpe scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift holds scan_en high for the whole mode
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tester drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 7 shift on clk and chain 8 on ring_clk. The tester takes 30%
# of the shift period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Functional ports keep their functional budgets
set sample_in [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -max 330 $sample_in
set_input_delay {*}$core_outside -min 0 $sample_in
set_output_delay {*}$core_outside -max 330 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]
set_input_delay {*}$core_outside -max 375 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 375 $result_out
set_output_delay {*}$core_outside -min 0 $result_out
set_input_delay {*}$core_outside -max 470 [get_ports {pt_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core_outside -max 425 [get_ports {pt_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pt_out[*]}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Resets
# Both resets are asynchronous and reach only their synchronizers' first
# stages. The zero input delay only gives their paths a clock, and the
# bound of one core period is what holds them.
set_input_delay -clock clk 0 [get_ports {rst_n ring_rst_n}]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
# The two clocks come from separate tester channels with no fixed phase,
# and only the ring node's synchronized handshake joins them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
