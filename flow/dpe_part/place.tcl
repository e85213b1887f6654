source flow/lib/open.tcl

load_stage 2_floorplan
read_constraints func
# scan_en is left free here, so that its net is buffered like any other and
# shift paths get hold repair. Sign-off holds it constant in each mode, so its
# own setup at the core clock is no target.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use

# Every endpoint constrained before anything is placed
set setup_report $report_dir/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report]} {
    error "place: the constraints leave problems, listed in $setup_report"
}

# Global placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$first_vt_tag
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
optimize_mirroring
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
