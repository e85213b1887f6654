source flow/lib/open.tcl
source flow/lib/checks.tcl

load_stage 2_floorplan
check_macros
source flow/dpe_part/timing.tcl

# Every endpoint constrained before anything is placed
set setup_report $report_dir/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report]} {
    error "place: the constraints leave problems, listed in $setup_report"
}

# Scan chains
# The chains are stitched by location after a first placement by wire length
# alone. Stitching after the timing-driven placement crashed repair_design
# (signal 11 in RepairDesign::repairDriver), so the timing-driven placement
# runs again on the stitched netlist. Eight chains are in clk and one in
# ring_clk, numbered as the scan ports.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$first_vt_tag
global_placement -density 0.60 -pad_left 1 -pad_right 1
set scan_chains {clk 8 ring_clk 1}
set scan_port_buffer BUFx2_ASAP7_75t_$first_vt_tag
set scan_band_um 5.0
source flow/lib/scan_stitch.tcl

# Global placement
global_placement -skip_initial_place -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Setup
# SLVT is allowed from the first pass. A pass without it first upsized the
# multiplier paths so far that the Vt swap could no longer close them (-63 ps
# left, one swap), where one pass closed them with 1% of the cells in SLVT.
# The margin is kept for the clock tree and the routed parasitics.
repair_timing -setup -setup_margin 20

detailed_placement
check_placement
optimize_mirroring
global_connect
check_supplies
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
