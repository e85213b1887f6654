# Last round on the routed database, by wiring alone
#
# The threshold voltage round (eco_vt.tcl) leaves endpoints whose paths hold
# no cell left to swap. On top-mend-1 these were the bank read request
# budgets at u_part0/brd_req_addr[5] and u_part4/brd_req_addr[5] (-4.9 and
# -2.0 ps at SS): a chain of four SLVT buffers from the engine's request
# register at the spine's centre to the west end, about 80 um apart, whose
# nets ran 74 to 110 um on M4. The slew round's whole route had also left one
# bank read request net (net11164) with 36 of 54 um on M2, against the bus
# plan's M4 and M6.
#
# Here every signal net on a setup path under the margin whose horizontal
# wiring is at least min_path_um long, and every bus net off M4 and M6,
# takes M6 for its long horizontal runs: its guides' runs on M2 and M4 of
# three routing tiles or more move to M6 (promote_guides in stations.tcl),
# its wires are removed, and the detailed router routes it again. No cell
# is added, moved or resized, and no other net's wires are removed, though
# the router may move them to clear its markers.
# The new wiring is extracted and timed in the final stage.
source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/stations.tcl

load_stage 5_eco_vt
read_spef $build_dir/5_eco_slew.spef
set ::clock_tree_built 1
source flow/lovage_dpe/timing.tcl

set block [ord::get_db_block]
set setup_margin_ps 5.0
set min_path_um 40.0
set bus_min_um 20.0
set bus_share 0.8

set horizontal {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal $layer
    }
}

# Horizontal wiring of a routed net in um: all of it, the part on M4 and
# M6, and the part on M6
proc horizontal_um {net} {
    global horizontal
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {0 0 0}
    }
    set lengths [drt::route_layer_lengths $wire]
    set along 0
    set planned 0
    set on_m6 0
    foreach layer $horizontal {
        set length [lindex $lengths [$layer getNumber]]
        if {$length eq ""} continue
        incr along $length
        if {[$layer getName] in {M4 M6}} {
            incr planned $length
        }
        if {[$layer getName] eq "M6"} {
            incr on_m6 $length
        }
    }
    return [list [ord::dbu_to_microns $along] [ord::dbu_to_microns $planned] [ord::dbu_to_microns $on_m6]]
}

# Bus nets whose horizontal wiring is at least bus_min_um long and lies
# less than bus_share of it on M4 and M6
proc off_plan_bus_nets {} {
    global block bus_min_um bus_share
    set nets {}
    foreach net [bus_nets $block] {
        if {[$net getSigType] ne "SIGNAL"} continue
        lassign [horizontal_um $net] along planned
        if {$along >= $bus_min_um && $planned < $bus_share * $along} {
            lappend nets $net
        }
    }
    return $nets
}

# Signal nets of the setup paths under the margin, one path an endpoint
sta::find_timing
set ends [find_timing_paths -path_delay max -corner $setup_corner -slack_max $setup_margin_ps \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
set chosen [dict create]
foreach end $ends {
    set endpoint [get_full_name [[$end path] pin]]
    puts [format "eco_wire: %s at %.1f ps" $endpoint [sta::time_sta_ui [$end slack]]]
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        lassign [horizontal_um $net] along planned
        if {$along >= $min_path_um} {
            dict set chosen [$net getName] $net
            puts [format "eco_wire:   %s %.1f um horizontal, %.1f um on M4 and M6" [$net getName] $along $planned]
        }
    }
}
set strays [off_plan_bus_nets]
foreach net $strays {
    lassign [horizontal_um $net] along planned
    puts [format "eco_wire: bus net %s %.1f um horizontal, %.1f um on M4 and M6" [$net getName] $along $planned]
    dict set chosen [$net getName] $net
}

# Long runs of the chosen nets to M6, their wires removed, and a detailed
# route of what is left unrouted. The router's repair of its own markers can
# move neighbouring nets: on top-mend-1's first trial of this stage, two
# other bus nets came out off M4 and M6 after the round. Each further
# round takes the bus nets left off the plan, up to max_rounds.
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
    set rerouted {}
    dict for {name net} $chosen {
        if {![promote_guides $block [list $net] {M2 M4} M6 3]} {
            puts "eco_wire: round $round: $name has no run of three tiles on M2 or M4 in its guides, left as it is"
            continue
        }
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $net
    }
    puts "eco_wire: round $round: [llength $rerouted] nets routed again with their long runs on M6: [lmap net $rerouted {$net getName}]"
    if {![llength $rerouted]} break
    detailed_route -output_drc $report_dir/5_eco_wire_drc.rpt -droute_end_iter 32 -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers} {
        save_stage 5_eco_wire_failed
        error "eco_wire: $markers DRC markers left after detailed routing, listed in $report_dir/5_eco_wire_drc.rpt"
    }
    if {![design_is_routed]} {
        save_stage 5_eco_wire_failed
        error "eco_wire: some nets are not routed"
    }
    foreach net $rerouted {
        lassign [horizontal_um $net] along planned on_m6
        puts [format "eco_wire: round %d: %s now %.1f um horizontal, %.1f um on M4 and M6, %.1f um on M6" \
            $round [$net getName] $along $planned $on_m6]
    }
    set chosen [dict create]
    foreach net [off_plan_bus_nets] {
        lassign [horizontal_um $net] along planned
        puts [format "eco_wire: round %d: bus net %s off the plan after the route, %.1f um horizontal, %.1f um on M4 and M6" \
            $round [$net getName] $along $planned]
        dict set chosen [$net getName] $net
    }
    if {![dict size $chosen]} break
}
if {[dict size $chosen]} {
    save_stage 5_eco_wire_failed
    error "eco_wire: bus nets still off M4 and M6 after $max_rounds rounds: [dict keys $chosen]"
}
save_stage 5_eco_wire
