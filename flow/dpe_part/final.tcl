source flow/lib/open.tcl
source flow/lib/checks.tcl

load_stage 5_route
set ::clock_tree_built 1
source flow/dpe_part/timing.tcl

# Fill every row gap
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$first_vt_tag
}
filler_placement $fillers
global_connect
check_placement
check_macros
check_supplies
if {![design_is_routed]} {
    error "final: some nets are not routed"
}

# Decap cells bring M1 of their own next to routed pins, so the router's rules
# are checked again on the filled layout.
drt::check_drc -output_file $report_dir/6_final_drc.rpt

# Parasitics and reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
report_stage 6_final

# Views of the routed database
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
save_stage 6_final
