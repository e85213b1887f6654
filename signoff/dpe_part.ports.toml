# Port budgets of dpe_part, written by tools/port_budgets.tcl as in constraints/dpe_part.budgets.tcl
# from build/lovage_dpe/5_route.odb (sha256 5c90c1e6a0caf95a...). Run the script again rather than edit this file.

[[timing.port]]
name = ["din_credit"]
modes = ["func", "shift"]
output_ns = [-0.022, 0.322]

[[timing.port]]
name = ["din_data"]
modes = ["func", "shift"]
input_ns = [0.011, 0.534]

[[timing.port]]
name = ["din_skip"]
modes = ["func", "shift"]
input_ns = [0.023, 0.467]

[[timing.port]]
name = ["din_valid"]
modes = ["func", "shift"]
input_ns = [0.015, 0.412]

[[timing.port]]
name = ["brd_data"]
modes = ["func", "shift"]
output_ns = [-0.080, 0.170]

[[timing.port]]
name = ["brd_req_addr"]
modes = ["func", "shift"]
input_ns = [-0.002, 0.481]

[[timing.port]]
name = ["brd_req_sel"]
modes = ["func", "shift"]
input_ns = [0.004, 0.476]

[[timing.port]]
name = ["brd_req_valid"]
modes = ["func", "shift"]
input_ns = [0.006, 0.396]

[[timing.port]]
name = ["bank_done"]
modes = ["func", "shift"]
output_ns = [-0.062, 0.300]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [-0.046, 0.212]

[[timing.port]]
name = ["cfg_rst_n"]
modes = ["func", "shift"]
input_ns = [-0.050, 0.205]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func", "shift"]
input_ns = [-0.016, 0.541]

[[timing.port]]
name = ["scan_in[8]"]
modes = ["func", "shift"]
input_ns = [-0.018, 5.038]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func", "shift"]
output_ns = [-0.016, 0.541]

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func", "shift"]
output_ns = [-0.018, 5.038]

[[timing.port]]
name = ["ring_in_data"]
modes = ["func", "shift"]
input_ns = [-0.026, 5.067]

[[timing.port]]
name = ["ring_in_valid"]
modes = ["func", "shift"]
input_ns = [-0.019, 5.051]

[[timing.port]]
name = ["ring_out_data"]
modes = ["func", "shift"]
output_ns = [-0.057, 5.067]

[[timing.port]]
name = ["ring_out_valid"]
modes = ["func", "shift"]
output_ns = [-0.041, 5.051]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func", "shift"]
input_ns = [0.067, 0.521]

[[timing.port]]
name = ["scan_en"]
modes = ["func", "shift"]
input_ns = [0.000, 0.565]
