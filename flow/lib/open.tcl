# OpenROAD session with the kit at both corners

source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

# Corners
source $platform_dir/liberty_suppressions.tcl
define_corners $setup_corner $hold_corner
foreach {corner kit_corner} [list $setup_corner SS $hold_corner FF] {
    foreach vt [concat $first_vt $repair_vts] {
        foreach lib [cell_libs $vt $kit_corner] {
            read_liberty -corner $corner $lib
        }
    }
    foreach {lef lib} [macro_views $macro_names] {
        read_liberty -corner $corner $lib
    }
}

# Physical views
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach {lef lib} [macro_views $macro_names] {
    read_lef $lef
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc read_constraints {mode} {
    global design
    read_sdc constraints/$design.$mode.sdc
}
