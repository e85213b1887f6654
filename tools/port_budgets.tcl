# dpe_part port budgets from its eight contexts at the top: openroad -no_init -exit tools/port_budgets.tcl

set out_dir [expr {[info exists ::env(BUDGET_OUT)] ? $::env(BUDGET_OUT) : "build/budgets"}]
file mkdir $out_dir
set budget_file [expr {[info exists ::env(BUDGET_FILE)] ? $::env(BUDGET_FILE) : "constraints/dpe_part.budgets.tcl"}]
set ports_file [expr {[info exists ::env(BUDGET_PORTS)] ? $::env(BUDGET_PORTS) : "signoff/dpe_part.ports.toml"}]

# Partition's clock insertion
# A session of its own on the partition's newest database gives the mean
# clock arrival at its registers behind the clock pin, which is where every
# budget counts from. Its constraints go in without the clock port's driving
# cell, as for its views, because at the top a clock buffer drives that pin.
if {[info exists ::env(BUDGET_STEP)] && $::env(BUDGET_STEP) eq "partition"} {
    set ::env(DESIGN) dpe_part
    set ::env(BUILD_DIR) build/dpe_part
    source flow/lib/open.tcl
    set_thread_count 2
    if {[file exists $build_dir/6_final.odb] && [file exists $build_dir/6_final.spef]} {
        load_stage 6_final
        read_spef $build_dir/6_final.spef
        set source "$build_dir/6_final.odb with its SPEF"
    } else {
        load_stage 4_cts
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set source "$build_dir/4_cts.odb with estimated parasitics"
    }
    set ::clock_tree_built 1
    set handle [open constraints/dpe_part.func.sdc]
    set text [read $handle]
    close $handle
    set copy [open $out_dir/dpe_part_insertion.sdc w]
    puts -nonewline $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
    close $copy
    read_constraints func $out_dir/dpe_part_insertion.sdc
    set out [open $out_dir/partition_insertion.tcl w]
    puts $out [list set partition_source $source]
    foreach clock {clk ring_clk} {
        foreach corner {ss ff} {
            puts $out [list dict set insertion $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    close $out
    exit
}

set ::env(DESIGN) lovage_dpe
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/lovage_dpe
}
source flow/lovage_dpe/open.tcl
set_thread_count 2

# Margins for the top's later stages. The note goes into the budget file.
# BUDGET_SETUP_MARGIN and BUDGET_HOLD_MARGIN set others, such as 0 to read
# a routed context as it is (tools/checks/budget_context.py).
set setup_margin_ps 40
set hold_margin_ps 40
if {[info exists ::env(BUDGET_SETUP_MARGIN)]} {
    set setup_margin_ps $::env(BUDGET_SETUP_MARGIN)
}
if {[info exists ::env(BUDGET_HOLD_MARGIN)]} {
    set hold_margin_ps $::env(BUDGET_HOLD_MARGIN)
}
set margin_note {
Both margins cover the top's later stages. Global routing of the top moved
the worst figure of most port groups by up to 25 ps for setup and 31 ps for
hold against the placement estimate. The top's clock balancing leaves each
branch up to half a delay buffer from its target, about 15 ps at SS and 8 ps
at FF.
}

# Top database
# The clock-tree database is preferred, because only there do the top's
# registers and the partitions' clock pins carry real latency.
if {[info exists ::env(BUDGET_STAGE)]} {
    set stage $::env(BUDGET_STAGE)
} elseif {[file exists $build_dir/4_cts.odb]} {
    set stage 4_cts
} else {
    set stage 3_place
}
set database_hash [string range [lindex [exec sha256sum $build_dir/$stage.odb] 0] 0 15]
load_stage $stage
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
    set parasitics "extracted ($build_dir/$stage.spef)"
} else {
    set estimate [expr {[info exists ::env(BUDGET_PARASITICS)] ? $::env(BUDGET_PARASITICS) : "placement"}]
    estimate_parasitics -$estimate
    set parasitics "estimated from $estimate"
}

# Clock skew between the top's registers and the partition's
# Every figure counts from the partition's clock pin, and its registers stand
# their mean insertion delay behind it. The top's clock tree stage balanced
# its registers against a partition insertion delay that its balance report
# records. Where the partition's routed view gives another figure (its
# largest max_clock_tree_path, which the top's tree stage reads), the top's
# next tree moves the top's registers by the difference, and the budgets
# count that in. At FF the move is scaled by the top tree's own ratio of fast
# to slow delay. ring_clk's tree is left to the tree builder and keeps no
# such record, and at its period the move would not matter. With ideal
# clocks there is no tree on either side.
proc view_tree_delay {file pin} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -indices "\[\{\\s\]pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} {
        error "port_budgets: no pin $pin in $file"
    }
    set depth 0
    set start [string first "\{" $text [lindex $found 0]]
    for {set i $start} {$i < [string length $text]} {incr i} {
        set char [string index $text $i]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
            break
        }
    }
    set body [string range $text $start $i]
    set values {}
    foreach group [regexp -all -inline "timing_type\\s*:\\s*max_clock_tree_path\[^\}\]*\}\[^\}\]*\}\[^\}\]*\}" $body] {
        foreach {- value} [regexp -all -inline {values\s*\(\s*"([-0-9.eE]+)} $group] {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "port_budgets: $file gives $pin no max_clock_tree_path"
    }
    return [tcl::mathfunc::max {*}$values]
}

set insertion [dict create]
set offset [dict create]
set views [dict create]
if {$::clock_tree_built} {
    exec env BUDGET_STEP=partition BUDGET_OUT=$out_dir openroad -no_init -exit -threads 2 tools/port_budgets.tcl \
        >& $out_dir/partition.log
    source $out_dir/partition_insertion.tcl
    set balance_report $build_dir/reports/4_cts_balance.rpt
    if {[file mtime $balance_report] > [file mtime $build_dir/$stage.odb]} {
        error "port_budgets: $balance_report is newer than $build_dir/$stage.odb, so the top's clock tree stage is running"
    }
    set handle [open $balance_report]
    set text [read $handle]
    close $handle
    if {![regexp {partition insertion delay ([-\d.]+) ps} $text -> clk_balanced]} {
        error "port_budgets: $balance_report gives no partition insertion delay"
    }
    set routed_view build/dpe_part/dpe_part_slow.lib
    foreach clock {clk ring_clk} {
        if {$clock eq "clk"} {
            set balanced $clk_balanced
            set next [expr {[file exists $routed_view] ? [view_tree_delay $routed_view $clock] : $balanced}]
        } else {
            set balanced [view_tree_delay $build_dir/part/dpe_part_slow.lib $clock]
            set next $balanced
        }
        set pins [get_pins u_part*/$clock]
        set ratio [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_min_rise}]] \
            / [tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]}]
        dict set views $clock [list $balanced $next [expr {$next - $balanced}] [expr {($next - $balanced) * $ratio}]]
        dict set offset $clock ss [expr {[dict get $insertion $clock ss] - ($next - $balanced)}]
        dict set offset $clock ff [expr {[dict get $insertion $clock ff] - ($next - $balanced) * $ratio}]
    }
} else {
    set partition_source "none, as clocks are ideal"
    foreach clock {clk ring_clk} {
        foreach corner {ss ff} {
            dict set insertion $clock $corner 0.0
            dict set offset $clock $corner 0.0
        }
        dict set views $clock {0.0 0.0 0.0 0.0}
    }
}

# Path reports
# Each figure comes from one path, read from report_checks in JSON, in ps.
proc path_json {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format json
    return [sta::redirect_string_end]
}

proc json_value {text key} {
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $text -> value]} {
        error "port_budgets: no $key in a path report"
    }
    return [expr {$value * 1e12}]
}

proc json_text {text key} {
    if {![regexp "\"$key\": \"(\[^\"\]*)\"" $text -> value]} {
        error "port_budgets: no $key in a path report"
    }
    return $value
}

# Arrival at one pin along the path
proc json_pin_arrival {text pin} {
    set at [string first "\"pin\": \"$pin\"" $text]
    if {$at < 0 || ![regexp -start $at {"arrival": ([-0-9.eE+]+)} $text -> value]} {
        error "port_budgets: path report does not pass $pin"
    }
    return [expr {$value * 1e12}]
}

# Arrival at the last pin of a clock path (the clock pin it ends on)
proc json_clock_arrival {text key} {
    set at [string first "\"$key\": \[" $text]
    set end [string first "\]" $text $at]
    set arrivals [regexp -all -inline {"arrival": ([-0-9.eE+]+)} [string range $text $at $end]]
    if {$at < 0 || ![llength $arrivals]} {
        error "port_budgets: no $key in a path report"
    }
    return [expr {[lindex $arrivals end] * 1e12}]
}

# Clock arrival at a partition's clock pin: early or late, at one corner
proc clock_pin_arrival {instance clock corner side} {
    set text [path_json -from [get_pins $instance/$clock] -path_delay $side -corner $corner]
    if {![string match *source_clock_path* $text]} {
        error "port_budgets: no path starts at $instance/$clock"
    }
    return [json_clock_arrival $text source_clock_path]
}

proc part_of {pin} {
    global part_instances
    set instance [lindex [split $pin /] 0]
    return [expr {$instance in $part_instances ? $instance : ""}]
}

# Port bits on ring_clk: the ring ports and scan chain 8
proc clock_of {port bit} {
    if {[string match ring_* $port] || ($port in {scan_in scan_out} && $bit == 8)} {
        return ring_clk
    }
    return clk
}

# Figures
# Every figure counts from the partition's clock pin in that context.
#   input, from the top: arrival at the pin (late, SS) less the clock pin's
#     early arrival and the common-path credit; for hold, the early arrival
#     at FF less the late clock and plus the credit
#   output, to the top: required time at the pin less the launching clock's
#     arrival, at SS; for hold, the hold requirement at FF
#   link, from another partition's output: as for an input, less the
#     launching partition's own clock-to-output in its view, which leaves the
#     top's wire and the skew between the two clock pins
# A pin that the view gives no check is timed as an unconstrained path, and
# its clock pin takes no common-path credit.
set records {}
set period [dict create]
set uncertainty [dict create]
foreach clock {clk ring_clk} {
    dict set period $clock [get_property [get_clocks $clock] period]
}
set constant_pins {}
set directions [dict create]

foreach instance $part_instances {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set name [get_full_name $pin]
        set port [lindex [split $name /] 1]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $port -> port bit
        if {$port in {clk ring_clk}} continue
        set clock [clock_of $port $bit]
        set direction [get_property $pin direction]
        dict set directions $port $direction

        if {$direction eq "input"} {
            # A pin held by case analysis has no arrival (-INF).
            if {[get_property $pin arrival_max_rise] < -1e30} {
                lappend constant_pins $name
                continue
            }
            set figures {}
            foreach {corner side sign} {ss max -1 ff min 1} {
                set text [path_json -to $pin -path_delay $side -corner $corner]
                if {[string match *data_arrival_time* $text]} {
                    set capture [json_clock_arrival $text target_clock_path]
                    set credit [json_value $text crpr]
                    # JSON gives four significant digits, too few for a required time of several ns.
                    set end [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
                    set required [expr {[$end data_required_time] * 1e12}]
                    set margin [expr {[$end margin] * 1e12}]
                    set edge [expr {$side eq "max" ? [dict get $period $clock] : 0.0}]
                    dict lappend uncertainty $clock,$side [expr {$sign * ($required - $edge - $capture - $credit - $sign * $margin)}]
                } else {
                    set text [path_json -to $pin -unconstrained -path_delay $side -corner $corner]
                    set capture [clock_pin_arrival $instance $clock $corner [dict get {max min min max} $side]]
                    set credit 0.0
                }
                set arrival [json_pin_arrival $text $name]
                set start [json_text $text startpoint]
                set launch 0.0
                set partner ""
                if {[part_of $start] ne ""} {
                    set partner $start
                    set launch [expr {[json_pin_arrival $text $start] - [json_clock_arrival $text source_clock_path]}]
                }
                lappend figures [expr {$arrival - $launch - $capture - $credit}]
            }
            set kind [expr {$partner eq "" ? "input" : "link"}]
            lappend records [list $kind $instance $port $bit $clock {*}$figures $partner]
            continue
        }

        # Outputs that feed another partition are timed from that side.
        set text [path_json -through $pin -path_delay max -corner ss]
        if {![string match *data_arrival_time* $text] || [part_of [json_text $text endpoint]] ne ""} continue
        set figures {}
        foreach {corner side sign} {ss max 1 ff min -1} {
            set text [path_json -through $pin -path_delay $side -corner $corner]
            set arrival [json_pin_arrival $text $name]
            set launch [json_clock_arrival $text source_clock_path]
            lappend figures [expr {$arrival + $sign * [json_value $text slack] - $launch}]
        }
        lappend records [list output $instance $port $bit $clock {*}$figures {}]
    }
}

# Links against the top's RTL
# A link between two partitions that the database has and the RTL no longer
# has (the database is older than a change of the chain order) is left out,
# and a link that only the RTL has is reported as missing from the figures.
set handle [open rtl/lovage_dpe.v]
set rtl [read $handle]
close $handle
set connections [dict create]
foreach {- instance body} [regexp -all -inline {dpe_part\s+(u_part\d+)\s*\(([^;]*)\);} $rtl] {
    foreach {- port expression} [regexp -all -inline {\.(\w+)\s*\(([^)]*)\)} $body] {
        dict set connections $instance $port [string map {" " ""} $expression]
    }
}
set rtl_links {}
foreach from $part_instances {
    foreach to $part_instances {
        foreach {out in} {scan_out scan_in ring_out_valid ring_in_valid ring_out_data ring_in_data} {
            if {[dict get $connections $from $out] eq [dict get $connections $to $in]} {
                lappend rtl_links "$from>$to $in"
            }
        }
    }
}
set database_links {}
set stale_links {}
set kept {}
foreach record $records {
    lassign $record kind instance port bit clock max_figure min_figure partner
    if {$kind eq "link"} {
        set label "[part_of $partner]>$instance $port"
        if {$label ni $rtl_links} {
            lappend stale_links $label
            continue
        }
        lappend database_links $label
    }
    lappend kept $record
}
set records $kept
set stale_links [lsort -unique $stale_links]
set missing_links [lsort -unique [lmap link $rtl_links {expr {$link in $database_links ? [continue] : $link}}]]

# Uncertainty as the top's SDC sets it, from the checks above
foreach clock {clk ring_clk} {
    foreach side {max min} {
        if {![dict exists $uncertainty $clock,$side]} {
            error "port_budgets: no checked input on $clock gives its uncertainty"
        }
        set values [dict get $uncertainty $clock,$side]
        set least [tcl::mathfunc::min {*}$values]
        set greatest [tcl::mathfunc::max {*}$values]
        if {$greatest - $least > 0.5} {
            error "port_budgets: the $side uncertainty of $clock differs between paths, $least to $greatest ps"
        }
        dict set uncertainty $clock $side [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}

# Budgets
# In the partition's SDC every delay counts from the mean clock arrival at
# its registers. The offset is that arrival behind the clock pin, less the
# move of the top's registers still to come.
#   input -max   figure - offset + margin
#   output -max  period - uncertainty + offset - figure + margin
#   input -min   figure - offset - margin
#   output -min  offset + uncertainty - figure - margin
# A link between two partitions pairs the output budget of one with the input
# budget of the other. Both together must cover the period less the
# uncertainty plus the link's own figure and the margin, so each takes half.
# Their hold budgets together must stay within the link's hold figure plus
# the hold uncertainty, less the margin.
proc budget {kind clock max_figure min_figure} {
    global period offset uncertainty setup_margin_ps hold_margin_ps
    set cycle [dict get $period $clock]
    set setup [dict get $uncertainty $clock max]
    set hold [dict get $uncertainty $clock min]
    set slow [dict get $offset $clock ss]
    set fast [dict get $offset $clock ff]
    switch $kind {
        input {
            return [list [expr {$max_figure - $slow + $setup_margin_ps}] [expr {$min_figure - $fast - $hold_margin_ps}]]
        }
        output {
            return [list [expr {$cycle - $setup + $slow - $max_figure + $setup_margin_ps}] \
                [expr {$fast + $hold - $min_figure - $hold_margin_ps}]]
        }
        link {
            return [list [expr {($cycle - $setup + $max_figure + $setup_margin_ps) / 2}] \
                [expr {($min_figure + $hold - $hold_margin_ps) / 2}]]
        }
    }
}

# Worst context of every port bit, for setup and for hold. A link counts for
# the input at its near end and the output at its far end.
set worst [dict create]
foreach record $records {
    lassign $record kind instance port bit clock max_figure min_figure partner
    lassign [budget $kind $clock $max_figure $min_figure] max_budget min_budget
    set ends [list $port $instance]
    if {$kind eq "link"} {
        set far_port [lindex [split $partner /] 1]
        regsub {\[\d+\]$} $far_port {} far_port
        set label "[part_of $partner]>$instance"
        set ends [list $port $label $far_port $label]
    }
    foreach {end_port label} $ends {
        set key [list $end_port $clock $bit]
        if {![dict exists $worst $key max] || $max_budget > [lindex [dict get $worst $key max] 2]} {
            dict set worst $key max [list $label $max_figure $max_budget]
        }
        if {![dict exists $worst $key min] || $min_budget < [lindex [dict get $worst $key min] 2]} {
            dict set worst $key min [list $label $min_figure $min_budget]
        }
    }
}

# Port groups
# Bits of one bus come from one station or one chain and differ only by
# where the top placed their buffers, which every run of the top shuffles, so
# a bus takes the budget of its worst bit. Bits on another clock (scan chain
# 8) form a group of their own. The report gives each group's spread.
set groups [dict create]
dict for {key sides} $worst {
    lassign $key port clock bit
    dict lappend groups [list $port $clock] $bit
}
set lines {}
dict for {group bits} $groups {
    lassign $group port clock
    set bits [lsort -integer $bits]
    set max_pick {}
    set min_pick {}
    set setup_budgets {}
    foreach bit $bits {
        set max_entry [dict get $worst [list $port $clock $bit] max]
        set min_entry [dict get $worst [list $port $clock $bit] min]
        if {$max_pick eq "" || [lindex $max_entry 2] > [lindex $max_pick 2]} {
            set max_pick $max_entry
        }
        if {$min_pick eq "" || [lindex $min_entry 2] < [lindex $min_pick 2]} {
            set min_pick $min_entry
        }
        lappend setup_budgets [lindex $max_entry 2]
    }
    set spread [expr {[tcl::mathfunc::max {*}$setup_budgets] - [tcl::mathfunc::min {*}$setup_budgets]}]
    lappend lines [list $port $clock $bits $max_pick $min_pick $spread]
}

# Interfaces in the order of the partition's port table
set interfaces {din "Sample link" brd "Bank read" bank "Bank read" rst Resets cfg Resets scan Scan ring Ring}
proc interface_rank {port} {
    global interfaces
    return [lsearch [dict keys $interfaces] [lindex [split $port _] 0]]
}
set lines [lsort -command {apply {{a b} {
    set order [expr {[interface_rank [lindex $a 0]] - [interface_rank [lindex $b 0]]}]
    if {!$order} {
        set order [string compare [lindex $a 0] [lindex $b 0]]
    }
    if {!$order} {
        set order [expr {[lindex $a 2 0] - [lindex $b 2 0]}]
    }
    return $order
}}} $lines]

# Port names of a group, and a short form for the report
set widths [dict create]
foreach key [dict keys $worst] {
    lassign $key port clock bit
    if {$bit >= 0} {
        dict incr widths $port
    }
}

proc port_names {port bits} {
    global widths
    if {$bits eq {-1}} {
        return $port
    }
    if {[llength $bits] == [dict get $widths $port]} {
        return "$port\[*\]"
    }
    return [lmap bit $bits {format "%s\[%d\]" $port $bit}]
}

proc short_name {port bits} {
    global widths
    if {$bits eq {-1}} {
        return $port
    }
    if {[llength $bits] == [dict get $widths $port]} {
        return "$port\[*\]"
    }
    set ranges {}
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
        if {$bit == $last + 1} {
            set last $bit
            continue
        }
        lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
        set first $bit
        set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
    return "$port\[[join $ranges ,]\]"
}

# Report
set report [open $out_dir/port_budgets.rpt w]
puts $report "Partition port budgets from $build_dir/$stage.odb, parasitics $parasitics (ps)"
puts $report "partition registers from $partition_source"
foreach clock {clk ring_clk} {
    lassign [dict get $views $clock] balanced next slow_move fast_move
    puts $report [format "%s: period %.0f, uncertainty %.1f setup and %.1f hold" \
        $clock [dict get $period $clock] [dict get $uncertainty $clock max] [dict get $uncertainty $clock min]]
    puts $report [format "  registers' mean insertion %.1f at SS and %.1f at FF; top balanced against %.1f, next against %.1f, so its registers move %+.1f at SS and %+.1f at FF" \
        [dict get $insertion $clock ss] [dict get $insertion $clock ff] $balanced $next $slow_move $fast_move]
}
puts $report "margins: $setup_margin_ps setup, $hold_margin_ps hold"
puts $report "links left out, not in rtl/lovage_dpe.v: [expr {[llength $stale_links] ? [join $stale_links {, }] : "none"}]"
puts $report "links in rtl/lovage_dpe.v that the database lacks: [expr {[llength $missing_links] ? [join $missing_links {, }] : "none"}]"
puts $report ""
puts $report [format "%-18s %-8s %-15s %8s %6s %7s   %-15s %8s %6s" group clock "setup worst" figure -max spread "hold worst" figure -min]
foreach line $lines {
    lassign $line port clock bits max_pick min_pick spread
    lassign $max_pick max_label max_figure max_budget
    lassign $min_pick min_label min_figure min_budget
    puts $report [format "%-18s %-8s %-15s %8.1f %6.0f %7.1f   %-15s %8.1f %6.0f" [short_name $port $bits] $clock \
        $max_label $max_figure [expr {ceil($max_budget)}] $spread $min_label $min_figure [expr {floor($min_budget)}]]
}
if {[llength $constant_pins]} {
    puts $report ""
    puts $report "held constant by case analysis, no context: [lsort -unique [lmap pin $constant_pins {lindex [split $pin /] 1}]]"
}
close $report

set table [open $out_dir/port_contexts.tsv w]
puts $table [join {kind instance port bit clock setup_figure hold_figure from} \t]
foreach record $records {
    puts $table [join [lmap value $record {expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value}}] \t]
}
close $table

# Budget file
set out [open $budget_file w]
puts $out "# dpe_part port budgets in functional mode (ps), written by tools/port_budgets.tcl"
puts $out "# from $build_dir/$stage.odb (sha256 $database_hash...), parasitics $parasitics,"
puts $out "# and the partition views in $build_dir/part. Run the script again rather than edit this file."
puts $out "#"
puts $out "# Each budget is the worst of the partition's eight contexts, counted from the"
puts $out [format "# mean clock arrival at its registers, %.0f ps behind the clock pin at SS and" [dict get $insertion clk ss]]
puts $out [format "# %.0f ps at FF in %s." [dict get $insertion clk ff] $partition_source]
lassign [dict get $views clk] balanced next slow_move fast_move
if {abs($slow_move) >= 5.0} {
    puts $out [format "# The top in that database was balanced against a partition insertion delay of %.0f ps." $balanced]
    puts $out [format "# The routed view gives %.0f ps, so the top's next clock tree will move its registers" $next]
    puts $out [format "# by %+.0f ps at SS and %+.0f ps at FF, and the budgets count that in." $slow_move $fast_move]
}
if {[llength $stale_links]} {
    puts $out "# It leaves out the links [join $stale_links {, }], which the database has and rtl/lovage_dpe.v no longer has."
}
if {[llength $missing_links]} {
    puts $out "# The database lacks the links [join $missing_links {, }] of rtl/lovage_dpe.v, so their groups rest on the others."
}
puts $out "#"
foreach line [split [string trim $margin_note] \n] {
    puts $out [string trimright "# $line"]
}
puts $out ""
puts $out "set core_clock \[at_mean_arrival clk\]"
puts $out "set ring_clock \[at_mean_arrival ring_clk\]"
set reference [dict create clk core_clock ring_clk ring_clock]
set last_label ""
foreach line $lines {
    lassign $line port clock bits max_pick min_pick
    set label [dict get $interfaces [lindex [split $port _] 0]]
    if {$label ne $last_label} {
        puts $out ""
        puts $out "# $label"
        set last_label $label
    }
    set command [dict get {input set_input_delay output set_output_delay} [dict get $directions $port]]
    set names [port_names $port $bits]
    set variable [dict get $reference $clock]
    foreach {side value} [list max [expr {ceil([lindex $max_pick 2])}] min [expr {floor([lindex $min_pick 2])}]] {
        set words [list $command "{*}\$$variable" -$side [format %.0f $value]]
        if {[llength $names] <= 4} {
            puts $out "[join $words] \[get_ports \{[join $names]\}\]"
            continue
        }
        puts $out "[join $words] \[get_ports \{\\"
        for {set i 0} {$i < [llength $names]} {incr i 6} {
            puts $out "    [join [lrange $names $i [expr {$i + 5}]]] \\"
        }
        puts $out "\}\]"
    }
}
if {[llength $constant_pins]} {
    set names [lsort -unique [lmap pin $constant_pins {lindex [split $pin /] 1}]]
    puts $out ""
    puts $out "# Held by case analysis"
    puts $out "# Both of the top's modes hold [join $names {, }] constant, so no context times it."
    puts $out "# It keeps the old share of 60% of the period and takes no hold credit."
    puts $out "set_input_delay {*}\$core_clock -max 565 \[get_ports \{$names\}\]"
    puts $out "set_input_delay {*}\$core_clock -min 0 \[get_ports \{$names\}\]"
}
close $out

# The same budgets as sign-off's port entries for the partition's configuration
set out [open $ports_file w]
puts $out "# Port budgets of dpe_part, written by tools/port_budgets.tcl as in $budget_file"
puts $out "# from $build_dir/$stage.odb (sha256 $database_hash...). Run the script again rather than edit this file."
foreach line $lines {
    lassign $line port clock bits max_pick min_pick
    set names [expr {$bits eq {-1} || [llength $bits] == [dict get $widths $port] ? [list $port] : [port_names $port $bits]}]
    set key [dict get {input input_ns output output_ns} [dict get $directions $port]]
    puts $out ""
    puts $out "\[\[timing.port\]\]"
    set quoted [lmap name $names {format {"%s"} $name}]
    puts $out "name = \[[join $quoted {, }]\]"
    puts $out {modes = ["func", "shift"]}
    puts $out [format "%s = \[%.3f, %.3f\]" $key [expr {floor([lindex $min_pick 2]) / 1000.0}] [expr {ceil([lindex $max_pick 2]) / 1000.0}]]
}
if {[llength $constant_pins]} {
    set quoted [lmap name [lsort -unique [lmap pin $constant_pins {lindex [split $pin /] 1}]] {format {"%s"} $name}]
    puts $out ""
    puts $out "\[\[timing.port\]\]"
    puts $out "name = \[[join $quoted {, }]\]"
    puts $out {modes = ["func", "shift"]}
    puts $out {input_ns = [0.000, 0.565]}
}
close $out
puts "port_budgets: wrote $budget_file, $ports_file and $out_dir/port_budgets.rpt"
