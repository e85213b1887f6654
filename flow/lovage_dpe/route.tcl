source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/latency.tcl

load_stage 4_cts
set ::clock_tree_built 1
source flow/lovage_dpe/timing.tcl

# Global route
# M2 carries most pin access under the spine's cell rows. Over the partitions
# only M6 and M7 are free, and the spine's overflow spills onto M6 there
# beside the pass-through, so the upper layers keep most of their capacity.
# The most critical tenth of the nets is routed first, because the router's
# detours around the spine's overflow otherwise land on the pass-through.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -congestion_iterations 50 -critical_nets_percentage 10 \
    -congestion_report_file $report_dir/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_groute
report_latency_groups $report_dir/5_groute_latency.rpt

# Detailed routing only starts from a global route that nearly meets setup.
set setup_floor_ps -25.0
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $setup_corner] max]]
if {$setup_wns < $setup_floor_ps} {
    save_stage 5_groute
    error [format "route: setup WNS %.1f ps after global routing, below %.0f ps" $setup_wns $setup_floor_ps]
}

# Detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers} {
    save_stage 5_route_failed
    error "route: $markers DRC markers left after detailed routing, listed in $report_dir/5_route_drc.rpt"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
report_latency_groups $report_dir/5_route_latency.rpt
save_stage 5_route
