source flow/lib/open.tcl

load_stage 6_final
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)

# write_timing_model counts the driving cell of the clock port into every arc,
# so the view is written from a copy of the constraints without one.
set source [open constraints/$design.func.sdc]
set text [read $source]
close $source
set views_sdc $build_dir/${design}_views_$corner.sdc
set copy [open $views_sdc w]
puts -nonewline $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
close $copy
read_constraints func $views_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
