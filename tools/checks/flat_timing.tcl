# Flat timing of lovage_dpe with the partition's own netlist and parasitics in every copy

source flow/lib/platform.tcl
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set tag $mode.$corner
set part_instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
file mkdir $out_dir

# A routed SPEF annotates every net that has a driver and a load. Drivers
# with no load (the tree's dummy loads, unused tie cells) need no parasitics
# and are not counted, and a handful of others may pass. A SPEF that is not
# read, or whose names do not match the netlist, leaves thousands.
set unannotated_limit 10

proc stop {message} {
    global tag
    puts "flat timing $tag: FAIL, $message"
    exit 1
}

# Netlist and parasitics of each level
# The routed netlist and SPEF come straight from the flow once it has
# written both. Until then the level is timed from the netlist and estimated
# parasitics that check-views exported from its placed database.
set sources [dict create]
foreach level {dpe_part lovage_dpe} {
    set netlist build/$level/6_final.v
    set spef build/$level/6_final.spef
    set note_file $views/$level.source
    if {![file exists $note_file]} {
        stop "$note_file is missing: run check-views"
    }
    set handle [open $note_file]
    set note [gets $handle]
    set stamp [gets $handle]
    close $handle
    if {[file exists $netlist] || [file exists $spef]} {
        foreach file [list $netlist $spef] {
            if {![file exists $file]} {
                stop "$file is missing, so the routed $level cannot be timed"
            }
        }
        if {![string match final:* $note]} {
            stop "$note_file is older than $netlist: run check-views"
        }
        dict set sources $level [list routed $netlist $spef $note $stamp]
    } else {
        foreach file [list $views/$level.v $views/$level.spef] {
            if {![file exists $file]} {
                stop "$file is missing: run check-views"
            }
        }
        dict set sources $level [list placed $views/$level.v $views/$level.spef $note $stamp]
    }
}

# One corner a session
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
read_verilog [lindex [dict get $sources dpe_part] 1]
read_verilog [lindex [dict get $sources lovage_dpe] 1]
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
    stop "no timing model for [join $black_boxes {, }]"
}

# Parasitics of the top, and of the partition under each copy
read_spef [lindex [dict get $sources lovage_dpe] 2]
foreach instance $part_instances {
    read_spef -path $instance [lindex [dict get $sources dpe_part] 2]
}
report_parasitic_annotation -report_unannotated > $out_dir/$tag.annotation.rpt
set handle [open $out_dir/$tag.annotation.rpt]
set unannotated 0
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\S+/\w+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    }
    incr unannotated
}
close $handle

# Constraints of the mode
# Clocks are propagated only when both levels are routed, because a placed
# level has no tree.
set ::clock_tree_built [expr {[lindex [dict get $sources dpe_part] 0] eq "routed" && [lindex [dict get $sources lovage_dpe] 0] eq "routed"}]
read_sdc constraints/lovage_dpe.$mode.sdc

# The top's constraints name no SRAM, so we take the SRAMs' own derate from
# the partition's constraints of the mode, as the partition's runs use it.
set sram_derates {}
set handle [open constraints/dpe_part.$mode.sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_timing_derate\s.*fakeram} $line]} {
        lappend sram_derates $line
    }
}
close $handle
if {[llength $sram_derates] != 2} {
    stop "expected an early and a late SRAM derate in constraints/dpe_part.$mode.sdc, found [llength $sram_derates]"
}
if {[llength [get_lib_cells -quiet */fakeram*]] != 2} {
    stop "the SRAM derate would not reach both SRAM cells"
}
foreach line $sram_derates {
    eval $line
}

# Every partition's scan_en must carry the mode's value, low in functional
# mode and high in shift.
set scan_value [dict get {func 0 shift 1} $mode]
set wrong_case {}
foreach instance $part_instances {
    set loads [get_pins -quiet -of_objects [get_nets $instance/scan_en] -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} {
        lappend wrong_case "$instance (no load on scan_en)"
    }
    foreach pin $loads {
        if {[sta::pin_sim_logic_value $pin] ne $scan_value} {
            lappend wrong_case [get_full_name $pin]
        }
    }
}
if {[llength $wrong_case]} {
    stop "scan_en is not $scan_value in $mode mode at [lrange $wrong_case 0 4]"
}

# Setup and hold
set results [dict create]
foreach {path_delay check} {max setup min hold} {
    dict set results $check slack [expr {[sta::worst_slack_cmd $path_delay] * 1e12}]
    dict set results $check failing [sta::endpoint_violation_count $path_delay]
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    set path [expr {[llength $ends] ? "[get_full_name [[[lindex $ends 0] path] pin]]" : "none"}]
    dict set results $check endpoint $path
}
report_checks -path_delay max -group_path_count 30 -format end > $out_dir/$tag.paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out_dir/$tag.paths.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $out_dir/$tag.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out_dir/$tag.paths.rpt

# Transition at every leaf pin, the partitions' own cells included, against
# Liberty's and the constraints' limits. The partition's timing views carry
# no limit on its input pins, so only a flat run sees the slew that the top's
# nets bring into each copy.
set slew_failing [sta::max_slew_violation_count]
report_check_types -max_slew -violators -digits 1 > $out_dir/$tag.slew.rpt
set slew_worst "none"
if {$slew_failing} {
    set handle [open $out_dir/$tag.slew.rpt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            set slew_worst "$pin at $slew ps against $limit ps"
            break
        }
    }
    close $handle
    if {$slew_worst eq "none"} {
        stop "$slew_failing pins over their transition limit, but no violator parsed from $out_dir/$tag.slew.rpt"
    }
}

# Hold inside each partition
# Paths from a copy's registers to its own registers and SRAMs, set beside
# the partition's own hold figure from its flow at the fast corner. A copy
# that is worse than the partition alone shows what its place at the top
# costs, which the partition must leave as margin.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict lappend registers [lindex [split [get_full_name $cell] /] 0] $cell
}
set inside [dict create]
foreach instance $part_instances {
    set starts [dict get $registers $instance]
    set ends [concat $starts [get_cells -quiet $instance/* -filter "ref_name =~ fakeram*"]]
    set paths [find_timing_paths -path_delay min -from $starts -to $ends -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        stop "no hold path inside $instance"
    }
    dict set inside $instance [expr {[[lindex $paths 0] slack] * 1e12}]
}
set part_stage [dict get {routed 6_final placed 3_place} [lindex [dict get $sources dpe_part] 0]]
set part_report build/dpe_part/reports/${part_stage}_timing.rpt
set own_hold ""
if {$corner eq "ff"} {
    if {![file exists $part_report]} {
        stop "$part_report is missing, so the partition's own hold figure is unknown"
    }
    set handle [open $part_report]
    set text [read $handle]
    close $handle
    if {![regexp {hold WNS\s+([-\d.]+) ps at ff} $text -> own_hold]} {
        stop "$part_report gives no hold WNS at ff"
    }
}

# Clock latency and skew, for the targets
report_clock_latency -digits 1 > $out_dir/$tag.latency.rpt
report_clock_skew -[dict get {ss setup ff hold} $corner] -digits 1 > $out_dir/$tag.skew.rpt

# Late arrival of clk at each kind of sink, clock gates left out
set arrivals [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[get_property $pin is_hierarchical]} continue
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set level [expr {[string match u_part* [get_full_name $pin]] ? "partition" : "top"}]
    set kind [expr {[string match fakeram* $reference] ? "SRAMs" : "registers"}]
    dict lappend arrivals "$level $kind" [get_property $pin arrival_max_rise]
}
set out [open $out_dir/$tag.arrivals.rpt w]
puts $out "sinks of clk, late arrival in ps: count min mean max"
foreach group [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $group]
    puts $out [format "%-20s %6d %7.1f %7.1f %7.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $out

# Summary
set passed [expr {[dict get $results setup failing] == 0 && [dict get $results hold failing] == 0 \
    && [dict get $results setup slack] >= 0 && [dict get $results hold slack] >= 0 && $unannotated <= $unannotated_limit \
    && $slew_failing == 0}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set worst_inside [tcl::mathfunc::min {*}[dict values $inside]]
set summary [format "flat timing %-9s %s  setup WNS %7.1f ps (%d failing), hold WNS %6.1f ps (%d failing), %d pins over their transition limit, %d drivers without parasitics (at most %d), clocks %s" \
    $tag $verdict [dict get $results setup slack] [dict get $results setup failing] [dict get $results hold slack] \
    [dict get $results hold failing] $slew_failing $unannotated $unannotated_limit $clocks]
set out [open $out_dir/$tag.summary w]
puts $out $summary
puts $out "partition: [lindex [dict get $sources dpe_part] 3]"
puts $out "top: [lindex [dict get $sources lovage_dpe] 3]"
puts $out "stamps: [lindex [dict get $sources dpe_part] 4] / [lindex [dict get $sources lovage_dpe] 4]"
puts $out "worst setup endpoint: [dict get $results setup endpoint]"
puts $out "worst hold endpoint: [dict get $results hold endpoint]"
puts $out "transition: $slew_failing pins over their limit, worst $slew_worst"
set copies [join [lmap instance $part_instances {format "%s %.1f" $instance [dict get $inside $instance]}] ", "]
if {$own_hold ne ""} {
    puts $out [format "hold inside the partitions: %s ps; the partition alone (%s) %.1f ps, worst copy %+.1f ps from it" \
        $copies $part_stage $own_hold [expr {$worst_inside - $own_hold}]]
} else {
    puts $out "hold inside the partitions: $copies ps"
}
close $out
puts $summary
exit [expr {$passed ? 0 : 1}]
