# dpe_part port budgets in functional mode (ps), written by tools/port_budgets.tcl
# from build/lovage_dpe/5_route.odb (sha256 5c90c1e6a0caf95a...), parasitics extracted (build/lovage_dpe/5_route.spef),
# and the partition views in build/lovage_dpe/part. Run the script again rather than edit this file.
#
# Each budget is the worst of the partition's eight contexts, counted from the
# mean clock arrival at its registers, 231 ps behind the clock pin at SS and
# 147 ps at FF in build/dpe_part/6_final.odb with its SPEF.
#
# Both margins cover the top's later stages. Global routing of the top moved
# the worst figure of most port groups by up to 25 ps for setup and 31 ps for
# hold against the placement estimate. The top's clock balancing leaves each
# branch up to half a delay buffer from its target, about 15 ps at SS and 8 ps
# at FF.

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Sample link
set_output_delay {*}$core_clock -max 322 [get_ports {din_credit}]
set_output_delay {*}$core_clock -min -22 [get_ports {din_credit}]
set_input_delay {*}$core_clock -max 534 [get_ports {din_data[*]}]
set_input_delay {*}$core_clock -min 11 [get_ports {din_data[*]}]
set_input_delay {*}$core_clock -max 467 [get_ports {din_skip}]
set_input_delay {*}$core_clock -min 23 [get_ports {din_skip}]
set_input_delay {*}$core_clock -max 412 [get_ports {din_valid}]
set_input_delay {*}$core_clock -min 15 [get_ports {din_valid}]

# Bank read
set_output_delay {*}$core_clock -max 170 [get_ports {brd_data[*]}]
set_output_delay {*}$core_clock -min -80 [get_ports {brd_data[*]}]
set_input_delay {*}$core_clock -max 481 [get_ports {brd_req_addr[*]}]
set_input_delay {*}$core_clock -min -2 [get_ports {brd_req_addr[*]}]
set_input_delay {*}$core_clock -max 476 [get_ports {brd_req_sel[*]}]
set_input_delay {*}$core_clock -min 4 [get_ports {brd_req_sel[*]}]
set_input_delay {*}$core_clock -max 396 [get_ports {brd_req_valid}]
set_input_delay {*}$core_clock -min 6 [get_ports {brd_req_valid}]
set_output_delay {*}$core_clock -max 300 [get_ports {bank_done}]
set_output_delay {*}$core_clock -min -62 [get_ports {bank_done}]

# Resets
set_input_delay {*}$core_clock -max 212 [get_ports {rst_n}]
set_input_delay {*}$core_clock -min -46 [get_ports {rst_n}]
set_input_delay {*}$core_clock -max 205 [get_ports {cfg_rst_n}]
set_input_delay {*}$core_clock -min -50 [get_ports {cfg_rst_n}]

# Scan
set_input_delay {*}$core_clock -max 541 [get_ports {\
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
    scan_in[6] scan_in[7] \
}]
set_input_delay {*}$core_clock -min -16 [get_ports {\
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
    scan_in[6] scan_in[7] \
}]
set_input_delay {*}$ring_clock -max 5038 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min -18 [get_ports {scan_in[8]}]
set_output_delay {*}$core_clock -max 541 [get_ports {\
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
    scan_out[6] scan_out[7] \
}]
set_output_delay {*}$core_clock -min -16 [get_ports {\
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
    scan_out[6] scan_out[7] \
}]
set_output_delay {*}$ring_clock -max 5038 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min -18 [get_ports {scan_out[8]}]

# Ring
set_input_delay {*}$ring_clock -max 5067 [get_ports {ring_in_data[*]}]
set_input_delay {*}$ring_clock -min -26 [get_ports {ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 5051 [get_ports {ring_in_valid}]
set_input_delay {*}$ring_clock -min -19 [get_ports {ring_in_valid}]
set_output_delay {*}$ring_clock -max 5067 [get_ports {ring_out_data[*]}]
set_output_delay {*}$ring_clock -min -57 [get_ports {ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 5051 [get_ports {ring_out_valid}]
set_output_delay {*}$ring_clock -min -41 [get_ports {ring_out_valid}]
set_input_delay {*}$ring_clock -max 521 [get_ports {ring_rst_n}]
set_input_delay {*}$ring_clock -min 67 [get_ports {ring_rst_n}]

# Held by case analysis
# Both of the top's modes hold scan_en constant, so no context times it.
# It keeps the old share of 60% of the period and takes no hold credit.
set_input_delay {*}$core_clock -max 565 [get_ports {scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en}]
