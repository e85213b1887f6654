# dpe_part, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Neighbour drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Core and ring ports
# The port budgets in constraints/dpe_part.budgets.tcl, read after this file,
# hold in this mode too.

# Ring node crossings
# Both clocks run at 100 MHz here, and one period bounds every crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the read value going back into the ring take the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so hold is not checked between them. The bound stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
