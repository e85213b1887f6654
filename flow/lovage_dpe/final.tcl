source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/latency.tcl

load_stage 5_eco_wire
set ::clock_tree_built 1
source flow/lovage_dpe/timing.tcl

# Power vias with an M6 side within the deck's M6 width (power_vias.tcl).
# Found by sign-off on a routed database, so mended here rather than in the
# grid's stage, which would send the whole top round its flow again.
source flow/lovage_dpe/power_vias.tcl
foreach change [limit_m6_power_vias [ord::get_db_block] $m6_max_width_dbu] {
    puts "final: power via $change"
}

# Fill every row gap
set fillers {}
foreach vt_tag {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt_tag
    }
}
filler_placement $fillers
global_connect
check_placement
check_supplies
if {![design_is_routed]} {
    error "final: some nets are not routed"
}

# The router's own rule check (drt::check_drc) is not run again on the
# filled top. On the partition it took 32 GB and listed 491 markers in a new
# session where the router had ended with none and the sign-off deck found
# none; at the top, which is three times as large, the sign-off deck alone
# judges the rules.

# Views of the routed database
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
save_stage 6_final

# Parasitics
# They are read back for the reports in a session of their own, because
# reading them into this one took over 40 GB on the partition.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
