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

# Partition outputs and links to their budgets
# The stages before this one hold only the partition inputs that the top
# drives to their budgets (budgets.tcl). An output's path is left to the
# view's clock-to-output, and a link between two partitions to both views.
# On top-route-9 the balance of the partition arms clocked the east
# partitions about 32 ps later, and u_part7's bank_done then needed 304 ps of
# its capture edge at the top against a budget of 300. Each output and link
# is counted here as tools/port_budgets.tcl counts it, and where one comes
# within a few ps of its budget, the top's cells on the worst path through
# the pin take SLVT.
#   output  required time at the pin less the clock pin's late arrival, at
#           least the period less the setup uncertainty and the budget,
#           after the partition's mean register clock arrival
#   link    arrival at the far pin less the launching partition's
#           clock-to-output, the far clock pin's early arrival and the common
#           path credit, at most twice the smaller of the two budgets less
#           the period, plus the setup uncertainty
set budget_margin_ps 3.0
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

proc json_pin_arrival {text pin} {
    set at [string first "\"pin\": \"$pin\"" $text]
    if {$at < 0} {
        error "eco_vt: a path report does not pass $pin"
    }
    return [json_ps [string range $text $at end] {"arrival": ([-0-9.eE+]+)}]
}

proc json_clock_arrival {text key} {
    set at [string first "\"$key\": \[" $text]
    set end [string first "\]" $text $at]
    set arrivals [regexp -all -inline {"arrival": ([-0-9.eE+]+)} [string range $text $at $end]]
    if {$at < 0 || ![llength $arrivals]} {
        error "eco_vt: no $key in a path report"
    }
    return [expr {[lindex $arrivals end] * 1e12}]
}

proc output_figure {pin} {
    global setup_corner
    set text [path_json -through $pin -path_delay max -corner $setup_corner]
    if {![string match *data_arrival_time* $text]} {
        return {}
    }
    set arrival [json_pin_arrival $text [get_full_name $pin]]
    return [expr {$arrival + [json_ps $text {"slack": ([-0-9.eE+]+)}] - [json_clock_arrival $text source_clock_path]}]
}

proc link_figure {pin start} {
    global setup_corner
    set text [path_json -to $pin -path_delay max -corner $setup_corner]
    set launch [expr {[json_pin_arrival $text $start] - [json_clock_arrival $text source_clock_path]}]
    set capture [json_clock_arrival $text target_clock_path]
    set credit [json_ps $text {"crpr": ([-0-9.eE+]+)}]
    return [expr {[json_pin_arrival $text [get_full_name $pin]] - $launch - $capture - $credit}]
}

proc is_partition {pin} {
    global hardened
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $hardened}]
}

# Committed setup budget of every partition pin
set budget_of [dict create]
foreach budget [budget_lines constraints/dpe_part.budgets.tcl] {
    lassign $budget direction clock bound value ports
    if {$bound ne "max"} continue
    foreach instance $part_instances {
        foreach pattern $ports {
            foreach pin [get_pins $instance/$pattern] {
                dict set budget_of [get_full_name $pin] [list $clock $value]
            }
        }
    }
}

# Outputs that a top register captures, and links by their far pin
set checks {}
dict for {name entry} $budget_of {
    lassign $entry clock value
    set pin [get_pins $name]
    if {[get_property $pin arrival_max_rise] < -1e30} continue
    set period [get_property [get_clocks $clock] period]
    if {[get_property $pin direction] eq "output"} {
        set end [lindex [find_timing_paths -through $pin -path_delay max -corner $setup_corner] 0]
        if {$end eq "" || [is_partition [[$end path] pin]]} continue
        set floor [expr {$period - $setup_uncertainty_ps + [dict get $insertion $clock ss] - $value + $budget_margin_ps}]
        lappend checks [list output $name {} $floor]
        continue
    }
    set text [path_json -to $pin -path_delay max -corner $setup_corner]
    if {![regexp {"startpoint": "([^"]*)"} $text -> start] || [lindex [split $start /] 0] ni $part_instances} continue
    if {![dict exists $budget_of $start]} {
        error "eco_vt: $start drives $name and has no budget"
    }
    set smaller [expr {min($value, [lindex [dict get $budget_of $start] 1])}]
    set ceiling [expr {2 * ($smaller - $budget_margin_ps) - $period + $setup_uncertainty_ps}]
    lappend checks [list link $name $start $ceiling]
}

set budget_short {}
set budget_report [open $report_dir/5_eco_vt_budgets.rpt w]
puts $budget_report "# kind, partition pin, launching pin of a link, ps to spare on the budget after the $budget_margin_ps ps margin"
foreach check $checks {
    lassign $check kind name start bound
    set pin [get_pins $name]
    for {set round 0} {$round < 20} {incr round} {
        if {$kind eq "output"} {
            set short [expr {$bound - [output_figure $pin]}]
            set end [lindex [find_timing_paths -through $pin -path_delay max -corner $setup_corner] 0]
        } else {
            set short [expr {[link_figure $pin $start] - $bound}]
            set end [lindex [find_timing_paths -to $pin -path_delay max -corner $setup_corner] 0]
        }
        if {$short <= 0} break
        set count [swap_path $end]
        sta::find_timing
        puts [format "eco_vt: %s %s %.1f ps short of its budget and margin, %d cells to SLVT" $kind $name $short $count]
        if {!$count} break
    }
    if {$round} {
        puts [format "eco_vt: %s %s now %.1f ps within" $kind $name [expr {-$short}]]
    }
    if {$short > 0} {
        lappend budget_short [format "%s %.1f ps" $name $short]
    }
    # A link's figure spends both budgets, so half of its shortfall falls on each.
    set spare [expr {$kind eq "link" ? -$short / 2 : -$short}]
    puts $budget_report [format "%-6s %-28s %-28s %7.1f" $kind $name [expr {$start eq "" ? "-" : $start}] $spare]
}
close $budget_report
set links [llength [lsearch -all -index 0 $checks link]]
puts "eco_vt: [expr {[llength $checks] - $links}] partition outputs and $links links checked against their budgets"
if {[llength $budget_short]} {
    puts "eco_vt: short of budget and margin after the swaps: [join $budget_short {, }]"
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
