source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/latency.tcl
source flow/lovage_dpe/stations.tcl
source flow/lovage_dpe/markers.tcl

load_stage 5_route
read_spef $build_dir/5_route.spef
set ::clock_tree_built 1
source flow/lovage_dpe/timing.tcl
report_stage 5_eco_before

# Cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The pass-through's repeaters and long nets stay out of this stage, so that
# its straight M6 runs are kept; the first segment's end in the channel is
# free for hold buffers, as in the earlier stages.
hold_pass_through $block 1
free_first_segments $block
set pass_runs {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend pass_runs $net
    }
}

# Markers that detailed routing left: the cells at them move apart, and
# their nets are routed again below
set route_markers [read_markers $report_dir/5_route_drc.rpt]
set marker_moves 0
if {[llength $route_markers]} {
    set marker_moves [spread_marker_cells $block $route_markers $pass_runs]
}
puts "eco: [llength $route_markers] markers from detailed routing, $marker_moves cells moved at them"

# Clock balance on the extracted parasitics (see balance.tcl), ahead of the
# repair, which then sees the balanced tree
source flow/lovage_dpe/balance.tcl
report_latency_groups $report_dir/5_eco_latency_before.rpt
set balance_buffers [balance_clock $block $report_dir/5_eco_clock_balance.rpt]
report_latency_groups $report_dir/5_eco_latency.rpt
puts "eco: $balance_buffers clock delay buffers added"

# Repair on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold_guarded $block 10

# Only new and resized cells move in legalization, and the cells that the
# route stage's repair left off the legal sites: it legalizes nothing after
# its repair, and in top-route-3 it left hold buffers overlapping other
# cells and six inside u_part7 (the partitions stay PLACED, so the
# resizer's own placement does not keep out of them). The pass-through's
# cells and the stations are FIRM and stay where they are.
set illegal [illegal_cells $block $report_dir/5_eco_placement_before.json]
puts "eco: [llength $illegal] cells off the legal sites before legalization"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $illegal $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# A cell that legalization left in the wrong orientation for its row is
# turned to the row's, in place
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [misoriented_cells $block] {
    set location [$inst getLocation]
    $inst setOrient [dict get $row_orient [lindex $location 1]]
    $inst setLocation {*}$location
}
set still [illegal_cells $block $report_dir/5_eco_placement.json]
if {[llength $still]} {
    error "eco: [llength $still] cells off the legal sites after legalization, listed in $report_dir/5_eco_placement.json"
}

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
set pass_touched 0
dict for {name net} $touched {
    if {[$net isDoNotTouch]} {
        incr pass_touched
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
hold_pass_through $block 0
puts "eco: $changed_cells cells new, resized or moved; wires of $rerouted nets removed, $pass_touched of them on the pass-through"
if {$pass_touched} {
    error "eco: the repair touched $pass_touched pass-through nets, whose straight guides this stage does not rebuild"
}
global_connect
global_route -end_incremental

# A routed database that needs nothing is saved as it is
if {!$changed_cells && ![llength $route_markers]} {
    puts "eco: nothing to repair"
} else {
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 32 -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers} {
        save_stage 5_eco_failed
        error "eco: $markers DRC markers left after detailed routing, listed in $report_dir/5_eco_drc.rpt"
    }
}
save_stage 5_eco
