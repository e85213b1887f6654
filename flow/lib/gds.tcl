# GDS from the final DEF through KLayout, with the kit's cells as instances
# tclsh flow/lib/gds.tcl, with DESIGN and BUILD_DIR set

source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)
set util_dir $::env(FLOW_HOME)/util

# The technology file names its LEFs relative to the DEF's folder. Written
# anywhere else, KLayout drops the vias with only a warning.
set lefs [concat $tech_lef $cell_lefs]
foreach {lef lib} [macro_views $macro_names] {
    lappend lefs $lef
}
exec python3 $util_dir/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $build_dir/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $build_dir >@ stdout 2>@ stderr

# The SRAMs have no layout in the kit and stay empty cells.
set gds_files [lsort [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_*.gds]]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.tmp.gds \
    -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map= \
    -r $util_dir/def2stream.py >@ stdout 2>@ stderr
file rename -force $build_dir/6_final.tmp.gds $build_dir/6_final.gds
