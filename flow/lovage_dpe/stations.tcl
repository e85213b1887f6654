# Bus stations by RTL instance
# Flattening names each register after the net that it drives, so a station
# is found by its output bus and bit range. Names are matched without the
# netlist's escapes.

set stations {
    u_pt_south0 {{^pt_first\[(\d+)\]} 0 259}
    u_pt_north0 {{^pt_first\[(\d+)\]} 260 519}
    u_pt_south1 {{^pt_second\[(\d+)\]} 0 259}
    u_pt_north1 {{^pt_second\[(\d+)\]} 260 519}
    u_pt_south2 {{^pt_out\[(\d+)\]} 0 259}
    u_pt_north2 {{^pt_out\[(\d+)\]} 260 519}
    u_bcast0 {{^bcast_mid_(?:data|skip|valid)\M} 0 80}
    u_bcast1 {{^bcast_(?:data|skip|valid)\M} 0 80}
    u_req_station0 {{^req_mid_(?:addr|sel|valid)\M} 0 17}
    u_req_station1 {{^part_req_(?:addr|sel|valid)\M} 0 17}
    u_ret_col0 {{^column_rd_data\[(\d+)\]} 0 127}
    u_ret_col1 {{^column_rd_data\[(\d+)\]} 128 255}
    u_ret_col2 {{^column_rd_data\[(\d+)\]} 256 383}
    u_ret_col3 {{^column_rd_data\[(\d+)\]} 384 511}
    u_ret_centre {{^engine_rd_data\[(\d+)\]} 0 127}
    u_credit_station {{^credit_return\M} 0 7}
    u_done_station {{^engine_done\M} 0 7}
    u_ring_out_station {{^ring_out_(?:data|valid)\M} 0 8}
    u_result {{^res_(?:data|valid)\M} 0 128}
}

# Registers whose names match, with the bit in the first group (if any)
# between low and high
proc registers {block pattern {low 0} {high 1000000}} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} continue
        if {$index ne "" && ($index < $low || $index > $high)} continue
        lappend found $inst
    }
    return $found
}

# The registers of one station, which must number one for each bit
proc station_registers {block name} {
    global stations
    lassign [dict get $stations $name] pattern low high
    set found [registers $block $pattern $low $high]
    if {[llength $found] != $high - $low + 1} {
        error "$name: [llength $found] registers, not [expr {$high - $low + 1}]"
    }
    return $found
}

# Pass-through segments of one bit
# Segment 0 runs from pt_in to the first station, segments 1 and 2 join the
# stations, and segment 3 runs from the last station to pt_out. Each is the
# list of its nets, from its end back to its start, and of the repeaters that
# drive them, in the same order.
proc pass_through_segments {block bit} {
    global pass_through_flops
    if {![info exists pass_through_flops]} {
        set pass_through_flops [dict create]
        foreach station {u_pt_south0 u_pt_north0 u_pt_south1 u_pt_north1 u_pt_south2 u_pt_north2} {
            foreach flop [station_registers $block $station] {
                regexp {^(\w+)\[(\d+)\]} [string map {\\ {}} [$flop getName]] -> prefix index
                dict set pass_through_flops "$prefix $index" $flop
            }
        }
    }
    set ends {}
    foreach prefix {pt_first pt_second pt_out} {
        lappend ends [[[dict get $pass_through_flops "$prefix $bit"] findITerm D] getNet]
    }
    lappend ends [[$block findBTerm "pt_out\[$bit\]"] getNet]
    set segments {}
    foreach net $ends {
        set nets {}
        set repeaters {}
        while {$net ne "NULL" && [llength $nets] < 16} {
            lappend nets $net
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            lappend repeaters $driver
            set net [[$driver findITerm A] getNet]
        }
        lappend segments [list $nets $repeaters]
    }
    return $segments
}

# Every net of the pass-through
proc pass_through_nets {block} {
    set nets {}
    for {set bit 0} {$bit < 520} {incr bit} {
        foreach segment [pass_through_segments $block $bit] {
            lappend nets {*}[lindex $segment 0]
        }
    }
    return [lsort -unique $nets]
}

# Pass-through repeaters and the nets they drive, kept out of repair. A
# station's own output net stays free, because it also feeds the next scan
# register, which can need a hold buffer.
proc hold_pass_through {block value} {
    for {set bit 0} {$bit < 520} {incr bit} {
        set index 0
        foreach segment [pass_through_segments $block $bit] {
            lassign $segment nets repeaters
            if {$index > 0} {
                set nets [lrange $nets 0 end-1]
            }
            incr index
            foreach net $nets {
                $net setDoNotTouch $value
            }
            foreach repeater $repeaters {
                $repeater setDoNotTouch $value
            }
        }
    }
}

# Global-routing tile, 15 times the middle one of the mean track steps of
# M2, M3 and M4, as the global router takes it
proc routing_tile {block} {
    set steps {}
    foreach name {M2 M3 M4} {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set coordinates [lsort -integer -unique [$grid getGridY]]
        } else {
            set coordinates [lsort -integer -unique [$grid getGridX]]
        }
        set step [expr {([lindex $coordinates end] - [lindex $coordinates 0]) / ([llength $coordinates] - 1)}]
        lappend steps [expr {$step - $step % 2}]
    }
    return [expr {15 * [lindex [lsort -integer $steps] 1]}]
}

# The first segment's end, freed for hold repair: pt_in has no minimum delay
# outside, so a hold buffer can be needed beside the first station's flop.
proc free_first_segments {block} {
    for {set bit 0} {$bit < 520} {incr bit} {
        [lindex [pass_through_segments $block $bit] 0 0 0] setDoNotTouch 0
    }
}

# Hold repair beside a held pass-through
# Where a hold miss lies behind a station's held repeater, repair_timing can
# pick the station's output pin and then stop with RSZ-3009, because every
# load that it may buffer there is held (seen on the top built on planned
# partition views). Such a net is held too and the repair runs again, at
# most eight times; the nets are freed afterwards, and any miss that is left
# shows in the stage's reports.
proc repair_hold_guarded {block margin} {
    set held {}
    for {set round 0} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {repair_timing -hold -hold_margin $margin} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$round >= 8 || ![regexp {insert_buffer failed on drvr_pin '([^']+)'} $log -> pin]} {
            error $message
        }
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        puts "repair_hold_guarded: holding [$net getName] after RSZ-3009 on $pin"
        $net setDoNotTouch 1
        lappend held $net
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
    return [llength $held]
}

# Global routing capacity
# M2 carries most pin access under the spine's cell rows. Over the partitions
# only M6 and M7 are free, and the router already keeps just four of the nine
# M6 tracks of a tile there (the partition's M5 obstruction makes M6 a via
# transition layer), so M6 gets no further cut over the rows and keeps 0.15
# in the spine. The ECO stages route with the same capacities as the route
# stage.
proc spine_routing_adjustments {block} {
    set spine_bottom [ord::dbu_to_microns [[[$block findInst u_part4] getBBox] yMax]]
    set spine_top [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMin]]
    set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5 0.25
    set_global_routing_layer_adjustment M6 0.0
    set_global_routing_layer_adjustment M7 0.15
    set_global_routing_region_adjustment [list 0 $spine_bottom $die_right $spine_top] -layer M6 -adjustment 0.15
}

# Nets of the bus plan's buses other than the pass-through: each station
# register's output and each top port's net, followed through repeaters
proc bus_nets {block} {
    set handle [open doc/bus_plan.csv]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set nets {}
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] bus bits layers station_list pins
        if {[string match pass-through* $bus]} continue
        set starts {}
        foreach entry $station_list {
            regexp {^(\w+)@} $entry -> station
            foreach inst [station_registers $block $station] {
                lappend starts [[$inst findITerm QN] getNet]
            }
        }
        foreach name $pins {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
                set bits {}
                for {set i $low} {$i <= $high} {incr i} {
                    lappend bits "$base\[$i\]"
                }
            } else {
                set bits [list $name]
            }
            foreach bit $bits {
                set bterm [$block findBTerm $bit]
                if {$bterm ne "NULL"} {
                    lappend starts [$bterm getNet]
                }
            }
        }
        set queue $starts
        set found [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
            dict set found [$net getName] $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
        lappend nets {*}[dict values $found]
    }
    return [lsort -unique $nets]
}

# Long runs moved up
# The global router puts long runs on whatever layer is free at the time, and
# routing later runs the planned nets there too. Each run of a net on one of
# from_layers that spans min_tiles routing tiles or more moves to to_layer,
# and each of its end tiles gets every layer from the run's own up to
# to_layer, so that the run still joins its neighbours. Returns the number
# of runs moved.
proc promote_guides {block nets from_layers to_layer min_tiles} {
    set tech [ord::get_db_tech]
    set target [$tech findLayer $to_layer]
    set tile [routing_tile $block]
    set promoted 0
    foreach net $nets {
        if {[$net isDoNotTouch]} continue
        set boxes {}
        set changed 0
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set x_low [$box xMin]
            set x_high [$box xMax]
            set y_low [$box yMin]
            set y_high [$box yMax]
            if {[$layer getName] ni $from_layers || $x_high - $x_low < $min_tiles * $tile} {
                lappend boxes [list $layer [$guide getViaLayer] $x_low $y_low $x_high $y_high]
                continue
            }
            lappend boxes [list $target $target $x_low $y_low $x_high $y_high]
            foreach x [list $x_low [expr {$x_high - $tile}]] {
                for {set number [$layer getRoutingLevel]} {$number < [$target getRoutingLevel]} {incr number} {
                    set end_layer [$tech findRoutingLayer $number]
                    lappend boxes [list $end_layer $end_layer $x $y_low [expr {$x + $tile}] $y_high]
                }
            }
            incr promoted
            set changed 1
        }
        if {!$changed} continue
        $net clearGuides
        foreach entry $boxes {
            lassign $entry layer via_layer x_low y_low x_high y_high
            set box [odb::Rect]
            $box init $x_low $y_low $x_high $y_high
            odb::dbGuide_create $net $layer $via_layer $box 0
        }
    }
    return $promoted
}

# Long bus runs off M2
# The bus plan puts these buses on M4 and M6, but the global router runs
# many of them along the spine on M2 (top-route-5: 8 of 9 buses off the
# plan, the worst nets 100 to 126 um on M2). Closing M2 to the router over
# the whole spine did move them, but it also put every short net in the
# spine on M3 and M4, and the clock arrived 100 ps later. So only the bus
# nets' M2 runs of min_tiles tiles or more go to M4.
proc promote_bus_guides {block min_tiles} {
    set nets {}
    foreach net [bus_nets $block] {
        if {[$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    set promoted [promote_guides $block $nets {M2} M4 $min_tiles]
    puts "promote_bus_guides: $promoted M2 runs of [llength $nets] bus nets moved to M4"
    return $promoted
}

# Clock trunk and partition branch on M6
# The trunk's three 110 um stages and the partition branch's two arms are
# built for M6, but the global router put them on M4 or M6 from run to run:
# top-route-5 had the trunk on M6 and the west arm on M4, and the next build
# had both on M4, which delayed the whole tree by about 50 ps at global route.
proc promote_clock_guides {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[regexp {^clk_(trunk_\d+|part_west|part_east)_net$} [$net getName]]} {
            lappend nets $net
        }
    }
    if {[llength $nets] < 3} {
        error "promote_clock_guides: [llength $nets] trunk and arm nets found"
    }
    set promoted [promote_guides $block $nets {M2 M4} M6 3]
    puts "promote_clock_guides: $promoted runs of [llength $nets] clock nets moved to M6"
    return $promoted
}
