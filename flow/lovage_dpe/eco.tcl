source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/latency.tcl
source flow/lovage_dpe/stations.tcl
source flow/lovage_dpe/markers.tcl
source flow/lib/reroute.tcl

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

# Hold repair, with more room for held drivers than one call of
# repair_hold_guarded gives (8). In the first run on top-route-4's route it
# held 8 station outputs whose nets the pass-through keeps (RSZ-3009 on
# pt_second[*]/QN) and stopped. A stopped call leaves its held nets held, so
# each further call goes on from there; the nets are freed again at the end.
proc repair_hold_rounds {block margin calls} {
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            dict set before [$net getName] 1
        }
    }
    for {set call 0} {1} {incr call} {
        if {![catch {repair_hold_guarded $block $margin} message]} {
            break
        }
        if {$call >= $calls || ![string match *RSZ-3009* $message]} {
            error $message
        }
        puts "eco: hold repair stopped on its held-driver limit; call [expr {$call + 2}] keeps those nets held"
    }
    set released 0
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && ![dict exists $before [$net getName]]} {
            $net setDoNotTouch 0
            incr released
        }
    }
    puts "eco: hold repair held and then freed $released nets"
    return $released
}

# Repair on the extracted parasitics
spine_routing_adjustments $block
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
# The stations' output nets are held through the hold repair. Behind them
# lies only the held pass-through, and on top-route-4's route the repair
# stopped on them again and again (RSZ-3009): 179 pt_out endpoints within the
# 10 ps margin, none below +0.45 ps, and 357 pt_first inputs from pt_in
# down to -17.9 ps, which the free first segment serves.
set station_outputs {}
foreach row {south north} {
    for {set channel 0} {$channel < 3} {incr channel} {
        foreach flop [station_registers $block u_pt_$row$channel] {
            set net [[$flop findITerm QN] getNet]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend station_outputs $net
            }
        }
    }
}
puts "eco: [llength $station_outputs] station output nets held through the hold repair"
repair_hold_rounds $block 10 8
foreach net $station_outputs {
    $net setDoNotTouch 0
}

# The scan chains string some spine registers' scan inputs behind a
# station's output, and the held net kept the repair from those (top-route-4:
# -22.8 ps at FF on pt_second[513] to an engine register's SI, the clock of
# the spine register 78 ps later). Each load pin on a station output, other
# than the pass-through's own repeater, that is still within the margin gets
# delay buffers of its own, one at a time, at most four. The timer reads each
# new net without parasitics and loses the old net's wire to the pin, so it
# asks for more than the extracted design needs: tried on top-route-4's
# route, the two scan inputs left got four each (-22.8 ps became -0.8 ps
# without that wire, which gave 16.5 ps of the path).
proc mend_station_loads {block nets margin_ps} {
    global first_vt_tag
    set cell BUFx2_ASAP7_75t_$first_vt_tag
    set added 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "SI"} continue
            set name [string map {\\ {}} [[$iterm getInst] getName]]/SI
            for {set k 0} {$k < 4} {incr k} {
                sta::find_timing
                set slack [get_property [get_pins $name] slack_min]
                if {$slack >= $margin_ps} break
                set load [get_pins $name]
                set box [[sta::sta_to_db_pin $load] getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
                    -location [list $x $y] -buffer_name station_load_hold$added -net_name station_load_hold${added}_net
                puts [format "eco: %s at %.1f ps, delay buffer station_load_hold%d" $name $slack $added]
                incr added
            }
        }
    }
    return $added
}
set mended [mend_station_loads $block $station_outputs 10]
puts "eco: $mended delay buffers on scan inputs behind the stations"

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
# Instances with a pin that the router found without an access point in an
# earlier run of this stage (DRT-1231), on a net that the ECO had not touched:
# their nets are routed again with the ECO's own. On top-route-4's route the
# first run stopped so in its third pass, after 51 minutes. On top-route-5's
# route it stopped at 40% of the first pass on engine_rd_data[86]'s scan
# input; the retry below then started from the half-routed state (6,179
# markers) and ended with 72 that its stubborn-tile passes could not clear.
# Since then the detailed route below routes every net but the pass-through's
# again (remove_routed_wires in markers.tcl), and these nets get new global
# routes as well.
set access_retry_insts [list {u_engine.u_moments.beat\[76\]$_DFF_P_} {engine_rd_data\[86\]$_DFF_P_}]
proc add_instance_nets {touched_name inst} {
    upvar $touched_name touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $access_retry_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # A hint from an earlier database; the retry below still serves
        puts "eco: no instance $name in this database; not routed again ahead of time"
        continue
    }
    add_instance_nets touched $inst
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
promote_bus_guides $block 3
promote_clock_guides $block
set unguided [guide_unrouted_nets $block]

# A routed database that needs nothing is saved as it is
if {!$changed_cells && ![llength $route_markers]} {
    puts "eco: nothing to repair"
} else {
    remove_routed_wires $block $pass_runs
    # A pin without an access point (DRT-1231) sends its instance's nets
    # back to global routing and detailed routing runs again, at most twice
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 32 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt >= 2 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $log -> pin_inst]} {
            error $message
        }
        set inst [$block findInst $pin_inst]
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 names $pin_inst, which is not in the database"
        }
        puts "eco: DRT-1231 on $pin_inst; its nets are routed again"
        set again [dict create]
        add_instance_nets again $inst
        global_route -start_incremental
        dict for {name net} $again {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        promote_bus_guides $block 3
        promote_clock_guides $block
    }
    set markers [detailed_route_num_drvs]
    if {$markers} {
        save_stage 5_eco_failed
        error "eco: $markers DRC markers left after detailed routing, listed in $report_dir/5_eco_drc.rpt"
    }
}
if {![design_is_routed]} {
    save_stage 5_eco_failed
    error "eco: some nets are not routed"
}
save_stage 5_eco
