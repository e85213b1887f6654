source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/reroute.tcl

load_stage 5_route
read_spef $build_dir/5_route.spef
set ::clock_tree_built 1
source flow/dpe_part/timing.tcl
set_thread_count 8
report_stage 5_eco_before

# Cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted parasitics
# Routed wires are longer than the global route's estimate, and a few nets
# came out over the 320 ps transition limit. Slew is repaired with a margin,
# then setup and hold.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $changed_cells cells new, resized or moved; wires of $rerouted nets removed"
global_connect
global_route -end_incremental
remove_routed_wires $block {}

detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers} {
    save_stage 5_eco_failed
    error "eco: $markers DRC markers left after detailed routing, listed in $report_dir/5_eco_drc.rpt"
}
if {![design_is_routed]} {
    save_stage 5_eco_failed
    error "eco: some nets are not routed"
}
save_stage 5_eco
