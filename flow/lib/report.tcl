# Stage reports

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    switch -glob -- $name {
        TAPCELL* { return tap }
        TIE* { return tie }
        SDF* { return scan_flop }
        DFF* { return flop }
        ICG* { return clock_gate }
        BUF* { return buffer }
        HB* { return buffer }
        INV* { return inverter }
        FILLER* - DECAP* { return fill }
    }
    return logic
}

proc cell_vt {master} {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
        return $vt
    }
    return -
}

# Count and area by kind and by Vt
proc report_cell_kinds {file} {
    set count [dict create]
    set area [dict create]
    set vts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict incr count $kind
        if {![dict exists $area $kind]} {
            dict set area $kind 0.0
        }
        dict set area $kind [expr {[dict get $area $kind] + $size}]
        if {$kind ni {macro tap fill}} {
            dict incr vts [cell_vt $master]
        }
    }
    set out [open $file w]
    puts $out [format "%-12s %8s %12s" kind cells "area um2"]
    set total 0
    set total_area 0.0
    foreach kind [lsort [dict keys $count]] {
        puts $out [format "%-12s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
        incr total [dict get $count $kind]
        set total_area [expr {$total_area + [dict get $area $kind]}]
    }
    puts $out [format "%-12s %8d %12.1f" total $total $total_area]
    set core [[ord::get_db_block] getCoreArea]
    if {[$core dx] > 0} {
        set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
        puts $out [format "%-12s %21.1f %%" utilization [expr {100 * $total_area / $core_area}]]
    }
    puts $out ""
    set logic_cells [tcl::mathop::+ {*}[dict values $vts]]
    foreach vt [lsort [dict keys $vts]] {
        puts $out [format "Vt %-9s %8d %11.1f%%" $vt [dict get $vts $vt] [expr {100.0 * [dict get $vts $vt] / $logic_cells}]]
    }
    close $out
}

# Slack, area, cells, worst paths and a picture of the stage
proc report_stage {name} {
    global report_dir setup_corner hold_corner
    report_cell_kinds $report_dir/${name}_kinds.rpt

    set setup [sta::find_scene $setup_corner]
    set hold [sta::find_scene $hold_corner]
    set out [open $report_dir/${name}_timing.rpt w]
    puts $out [format "setup WNS %8.1f ps at %s" [sta::time_sta_ui [sta::worst_slack_scene $setup max]] $setup_corner]
    puts $out [format "setup TNS %8.1f ps at %s" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $setup max]] $setup_corner]
    puts $out [format "hold WNS  %8.1f ps at %s" [sta::time_sta_ui [sta::worst_slack_scene $hold min]] $hold_corner]
    puts $out [format "hold TNS  %8.1f ps at %s" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $hold min]] $hold_corner]
    close $out

    report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end > $report_dir/${name}_paths.rpt
    report_checks -path_delay max -scenes $setup_corner -fields {slew capacitance fanout} -digits 1 >> $report_dir/${name}_paths.rpt
    report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -format end > $report_dir/${name}_hold.rpt
    report_checks -path_delay min -scenes $hold_corner -digits 1 >> $report_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_drv.rpt
    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $report_dir/$name.png
}
