# Clock latency by group: partition clock pins, the top's registers, and the
# registers on port paths, which sign-off holds near the mean arrival

proc clock_pins_of {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || [string match u_part* [get_full_name $cell]]} continue
        lappend pins $pin
    }
    return $pins
}

# Count, least, mean and greatest of the clock arrival at pins, in ps
proc arrival_spread {pins property} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin $property]
    }
    if {![llength $values]} {
        return [list 0 0 0 0]
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc report_latency_groups {file} {
    sta::find_timing
    set out [open $file w]
    puts $out [format "%-28s %6s %24s %24s" group pins "SS late min/mean/max" "FF early min/mean/max"]
    foreach clock_name {clk ring_clk} {
        set registers [clock_pins_of $clock_name]
        set part_pins [get_pins u_part*/$clock_name]
        set port_cells [concat \
            [get_fanout -from [get_ports {smp_* res_ready pt_in* ring_in_*}] -flat -endpoints_only -only_cells] \
            [get_fanin -to [get_ports {smp_ready res_valid res_data* pt_out* ring_out_*}] -flat -startpoints_only -only_cells]]
        set port_names [dict create]
        foreach cell $port_cells {
            dict set port_names [get_full_name $cell] 1
        }
        set port_registers {}
        foreach pin $registers {
            if {[dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} {
                lappend port_registers $pin
            }
        }
        foreach {group pins} [list "$clock_name partition pins" $part_pins \
                                  "$clock_name top registers" $registers \
                                  "$clock_name port registers" $port_registers] {
            lassign [arrival_spread $pins arrival_max_rise] count late_min late_mean late_max
            lassign [arrival_spread $pins arrival_min_rise] - early_min early_mean early_max
            puts $out [format "%-28s %6d %8.1f %7.1f %7.1f %8.1f %7.1f %7.1f" $group $count \
                $late_min $late_mean $late_max $early_min $early_mean $early_max]
        }
    }
    close $out
}
