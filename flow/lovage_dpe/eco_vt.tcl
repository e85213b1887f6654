# Last setup round on the routed database, by threshold voltage alone
#
# Every ECO stage before this one routes the whole block again, which moves
# the slack of any path by some ps: on top-route-8 the slew round's own
# setup repair left every endpoint at +20.7 ps on estimates for its new
# nets, and its route then took u_part3/din_data[12]'s budget check to
# -3.2 ps (the buffer that the round put on that pin came out 24 ps slower
# routed). Here the cells on each path under the margin take the SLVT cell of
# the same size. A flavor keeps the cell's outline and pin shapes, so no wire
# changes, and the extraction of the slew round still holds.
source flow/lovage_dpe/open.tcl

load_stage 5_eco_slew
read_spef $build_dir/5_eco_slew.spef
set ::clock_tree_built 1
source flow/lovage_dpe/timing.tcl
report_stage 5_eco_vt_before

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin_ps 5.0
set hold_floor_ps 2.0

# Same cell in SLVT, where its outline and pins match
proc slvt_twin {master} {
    global db
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
        return NULL
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return NULL
    }
    foreach mterm [$master getMTerms] {
        set other [$twin findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return NULL
        }
        set shapes [lmap pin [$mterm getMPins] {lmap box [$pin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
        set twin_shapes [lmap pin [$other getMPins] {lmap box [$pin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
        if {$shapes ne $twin_shapes} {
            return NULL
        }
    }
    return $twin
}

# Every cell of a path's data part to SLVT. The path's pins run from the
# endpoint back to its startpoint, and on into the clock network, which
# stays as it is.
proc swap_path {end} {
    global block swapped
    set count 0
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
        if {[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] isDoNotTouch]} continue
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue
        set from [[$inst getMaster] getName]
        replace_cell [get_full_name $cell] [lindex [get_lib_cells */[$twin getName]] 0]
        lappend swapped [list [$inst getName] $from [$twin getName]]
        incr count
    }
    return $count
}

proc worst_setup {} {
    global setup_corner
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $setup_corner] max]]
}

proc worst_hold {} {
    global hold_corner
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $hold_corner] min]]
}

sta::find_timing
set setup_before [worst_setup]
set hold_before [worst_hold]
set swapped {}
set stuck {}
for {set round 0} {$round < 500} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $setup_corner -slack_max $setup_margin_ps \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set end ""
    foreach candidate $ends {
        set name [get_full_name [[$candidate path] pin]]
        if {$name ni $stuck} {
            set end $candidate
            break
        }
    }
    if {$end eq ""} break
    set endpoint [get_full_name [[$end path] pin]]
    set slack [sta::time_sta_ui [$end slack]]
    set count [swap_path $end]
    sta::find_timing
    puts [format "eco_vt: %s at %.1f ps, %d cells to SLVT, now %.1f ps" $endpoint $slack $count \
        [get_property [get_pins $endpoint] slack_max]]
    if {!$count} {
        lappend stuck $endpoint
    }
}

# Partition outputs to their budgets
# The stages before this one hold only the partition inputs that the top
# drives to their budgets (budgets.tcl), and leave each output's path to the
# view's clock-to-output. On top-route-9 the balance of the partition arms
# clocked the east partitions about 32 ps later, and u_part7's bank_done then
# needed 304 ps of its capture edge at the top against a budget of 300. Each
# output is counted here as tools/port_budgets.tcl counts it: the required
# time at the pin less the clock pin's late arrival must leave the period,
# less the setup uncertainty and the budget, after the partition's mean
# register clock arrival. Where it does not, with a margin of a few ps, the
# cells of the top's part of the worst path through the pin take SLVT.
# Outputs that feed another partition are links, which the views time from
# that side.
set output_margin_ps 3.0
set setup_uncertainty_ps 30.0
source $build_dir/budgets/partition_insertion.tcl

proc path_json {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format json
    return [sta::redirect_string_end]
}

proc json_ps {text pattern} {
    if {![regexp $pattern $text -> value]} {
        error "eco_vt: no match for $pattern in a path report"
    }
    return [expr {$value * 1e12}]
}

# Required time at the pin less the clock pin's late arrival, at SS
proc output_figure {pin} {
    global setup_corner
    set text [path_json -through $pin -path_delay max -corner $setup_corner]
    if {![string match *data_arrival_time* $text]} {
        return {}
    }
    set at [string first "\"pin\": \"[get_full_name $pin]\"" $text]
    if {$at < 0} {
        error "eco_vt: the path report through [get_full_name $pin] does not pass it"
    }
    set arrival [json_ps [string range $text $at end] {"arrival": ([-0-9.eE+]+)}]
    set start [string first "\"source_clock_path\": \[" $text]
    set end [string first "\]" $text $start]
    set clock_arrivals [regexp -all -inline {"arrival": ([-0-9.eE+]+)} [string range $text $start $end]]
    if {$start < 0 || ![llength $clock_arrivals]} {
        error "eco_vt: no source clock path through [get_full_name $pin]"
    }
    set launch [expr {[lindex $clock_arrivals end] * 1e12}]
    set slack [json_ps $text {"slack": ([-0-9.eE+]+)}]
    return [expr {$arrival + $slack - $launch}]
}

proc feeds_partition {pin} {
    global setup_corner hardened
    set end [lindex [find_timing_paths -through $pin -path_delay max -corner $setup_corner] 0]
    set cell [get_cells -of_objects [[$end path] pin]]
    return [expr {[get_property $cell ref_name] eq $hardened}]
}

set output_pins {}
foreach budget [budget_lines constraints/dpe_part.budgets.tcl] {
    lassign $budget direction clock bound value ports
    if {$direction ne "output" || $bound ne "max"} continue
    set needed [expr {[get_property [get_clocks $clock] period] - $setup_uncertainty_ps \
        + [dict get $insertion $clock ss] - $value + $output_margin_ps}]
    foreach instance $part_instances {
        foreach pattern $ports {
            foreach pin [get_pins $instance/$pattern] {
                if {[get_property $pin arrival_max_rise] < -1e30 || [feeds_partition $pin]} continue
                lappend output_pins [list $pin $needed $value]
            }
        }
    }
}
set output_short {}
foreach entry $output_pins {
    lassign $entry pin needed value
    set name [get_full_name $pin]
    for {set round 0} {$round < 20} {incr round} {
        set figure [output_figure $pin]
        if {$figure eq "" || $figure >= $needed} break
        set end [lindex [find_timing_paths -through $pin -path_delay max -corner $setup_corner] 0]
        set count [swap_path $end]
        sta::find_timing
        puts [format "eco_vt: %s %.1f ps short of its budget of %.0f ps, %d cells to SLVT" \
            $name [expr {$needed - $figure}] $value $count]
        if {!$count} break
    }
    if {$round} {
        puts [format "eco_vt: %s now %.1f ps within its budget and margin" $name [expr {$figure - $needed}]]
    }
    if {$figure ne "" && $figure < $needed} {
        lappend output_short [format "%s %.1f ps" $name [expr {$needed - $figure}]]
    }
}
puts "eco_vt: [llength $output_pins] partition output pins checked against their budgets"
if {[llength $output_short]} {
    puts "eco_vt: short of budget and margin after the swaps: [join $output_short {, }]"
}

set setup_after [worst_setup]
set hold_after [worst_hold]
puts [format "eco_vt: %d cells to SLVT; setup WNS %.1f -> %.1f ps at %s, hold WNS %.1f -> %.1f ps at %s" \
    [llength $swapped] $setup_before $setup_after $setup_corner $hold_before $hold_after $hold_corner]
set log [open $report_dir/5_eco_vt_cells.rpt w]
foreach entry $swapped {
    puts $log [join $entry \t]
}
close $log
if {[llength $stuck]} {
    puts "eco_vt: no cell left to swap on [llength $stuck] endpoints under $setup_margin_ps ps: [join $stuck {, }]"
}
if {$hold_after < $hold_floor_ps && $hold_after < $hold_before} {
    error "eco_vt: the swaps took hold to $hold_after ps"
}
report_stage 5_eco_vt
save_stage 5_eco_vt
