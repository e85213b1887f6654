# dpe_part, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Neighbour drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Core ports
# The top registers every partition input in a spine station and takes every
# output into one, and the partition registers both ends too. The top keeps 60%
# of the period for its flop, its spine wire and its skew to us.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rst_n cfg_rst_n din_valid din_skip din_data[*] brd_req_valid brd_req_addr[*] brd_req_sel[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {din_credit brd_data[*] bank_done scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 565 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 565 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring ports
# A hop runs from node to node through the top with no station between, and
# takes the ring's I/O delay of 4 ns.
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Ring node crossings
# Address and data are held from request to acknowledge, and both handshake
# signals pass two synchronizer flops, so one core period bounds the data.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the read value going back into the ring take the same bound.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so hold is not checked between them. The bound stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
