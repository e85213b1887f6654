# Flat timing of lovage_dpe with the partition's own netlist and parasitics in every copy

source flow/lib/platform.tcl
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set tag $mode.$corner
set part_instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# One corner a session: SS for setup, FF for hold
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt [string toupper $corner]] {
        read_liberty $lib
    }
}
foreach {lef lib} [macro_views {fakeram_256x128 fakeram7_128x64}] {
    read_liberty $lib
}

# Both levels linked flat
read_verilog $views/dpe_part.v
read_verilog $views/lovage_dpe.v
link_design lovage_dpe

# A cell with neither Liberty nor a netlist would be timed as a black box.
set black_boxes {}
set references [dict create]
foreach cell [get_cells -hierarchical *] {
    dict set references [get_property $cell ref_name] 1
}
foreach reference [dict keys $references] {
    if {$reference eq "dpe_part" || [regexp {^(TAPCELL|FILLER|DECAP)} $reference]} continue
    if {![llength [get_lib_cells -quiet */$reference]]} {
        lappend black_boxes $reference
    }
}
foreach instance $part_instances {
    if {[llength [get_cells -quiet $instance/*]] < 1000} {
        lappend black_boxes "$instance (holds no netlist)"
    }
}
if {[llength $black_boxes]} {
    puts "flat timing $tag: FAIL, no timing model for [join $black_boxes {, }]"
    exit 1
}

# Parasitics of the top, and of the partition under each copy
read_spef $views/lovage_dpe.spef
foreach instance $part_instances {
    read_spef -path $instance $views/dpe_part.spef
}
report_parasitic_annotation -report_unannotated > $out_dir/$tag.annotation.rpt

# Tie cells left without a load are the only drivers allowed no parasitics.
set file [open $out_dir/$tag.annotation.rpt]
set unannotated 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s+\S+/(\w+)$} $line -> pin] && $pin ni {H L}} {
        incr unannotated
    }
}
close $file

# The tree exists only in the routed layout
set sources {}
set stamps {}
foreach level {dpe_part lovage_dpe} {
    set file [open $views/$level.source]
    lappend sources [gets $file]
    lappend stamps [gets $file]
    close $file
}
set ::clock_tree_built [expr {![string match placed:* [lindex $sources 0]] && ![string match placed:* [lindex $sources 1]]}]
read_sdc constraints/lovage_dpe.$mode.sdc

# Paths
set path_delay [dict get {ss max ff min} $corner]
report_checks -path_delay $path_delay -group_path_count 50 -format end > $out_dir/$tag.paths.rpt
report_checks -path_delay $path_delay -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $out_dir/$tag.paths.rpt
set worst [expr {[sta::worst_slack_cmd $path_delay] * 1e12}]
set failing [sta::endpoint_violation_count $path_delay]

# Clock latency and skew, for the targets
report_clock_latency -digits 1 > $out_dir/$tag.latency.rpt
report_clock_skew -[dict get {ss setup ff hold} $corner] -digits 1 > $out_dir/$tag.skew.rpt

set check [dict get {ss setup ff hold} $corner]
set verdict [expr {$failing == 0 && $worst >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set summary [format "flat timing %-11s %s  %s WNS %8.1f ps, %d failing endpoints, %d drivers without parasitics, clocks %s" \
    $tag $verdict $check $worst $failing $unannotated $clocks]
set out [open $out_dir/$tag.summary w]
puts $out $summary
puts $out "partition: [lindex $sources 0]"
puts $out "top: [lindex $sources 1]"
puts $out "stamps: [join $stamps { / }]"
close $out
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
