source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/latency.tcl

load_stage 5_route
set ::clock_tree_built 1
source flow/lovage_dpe/timing.tcl

# Fill every row gap
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$first_vt_tag
}
filler_placement $fillers
global_connect
check_placement
check_supplies
if {![design_is_routed]} {
    error "final: some nets are not routed"
}

# Decap cells bring M1 of their own next to routed pins, so the router's rules
# are checked again on the filled layout.
set drc_report $report_dir/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers} {
    error "final: $markers DRC markers on the filled layout, listed in $drc_report"
}

# Parasitics and reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
report_stage 6_final
report_latency_groups $report_dir/6_final_latency.rpt

# Views of the routed database
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
save_stage 6_final
