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

# write_timing_model gives the pins no transition limit, so neither the
# top's repair nor sign-off's electrical check held the top's nets at the
# partition's pins (top-route-4: 283 input pins over 290 ps at SS, up to
# 586 ps on u_part0/din_data, and 210 pins inside the partitions over
# Liberty's 320 ps in flat timing). Every data pin of the view gets the
# kit's limit, 320 ps, as the cells behind it have; the clock pins keep the
# top's clock slew limits.
set max_transition_ps 320.0
set lib_file $build_dir/${design}_$corner.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "views: $lib_file is not in ps, so the transition limit cannot be written"
}
set count [regsub -all {(\n(\s*)direction : (?:input|output);)(?!\n\s*clock : true;)} $text \
    "\\1\n\\2max_transition : $max_transition_ps;" text]
if {!$count} {
    error "views: no data pin found in $lib_file"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
puts "views: max_transition $max_transition_ps ps on $count data pins and buses of $lib_file"
