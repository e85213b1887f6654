# Pins: pass-through over the rows, everything else in the spine band

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Centre of a track that lies nearest to y
proc on_track {y offset pitch} {
    return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

proc place_edge_pin {pin layer x y size} {
    global block
    if {[$block findBTerm $pin] eq "NULL"} {
        error "pins: the netlist has no port $pin"
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

# Pass-through
# pt_in[i] and pt_out[i] share one M6 track, bits rising from south to north,
# the low half over the south row. Tracks under the M8 straps are left out,
# because the straps' via stacks down to the partitions cut them every few
# microns. The bits are spread evenly over the remaining tracks of the middle
# 116 um of each row, which keeps them clear of the spine's own traffic.
set m8 [[ord::get_db_tech] findLayer M8]
set strap_bands {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} continue
            lappend strap_bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
if {![llength $strap_bands]} {
    error "pins: no M8 straps to keep the pass-through clear of"
}

proc clear_of_straps {y} {
    global strap_bands
    set clearance 0.1
    foreach band $strap_bands {
        lassign $band bottom top
        if {$y > $bottom - $clearance && $y < $top + $clearance} {
            return 0
        }
    }
    return 1
}

set pt_half 260
set pt_span 116.0
foreach {first band_bottom} [list 0 0.0 $pt_half [expr {$part_height + $spine}]] {
    set y0 [expr {$band_bottom + ($part_height - $pt_span) / 2}]
    set start [on_track $y0 0.016 0.064]
    set tracks {}
    for {set k 0} {$k * 0.064 < $pt_span} {incr k} {
        set y [expr {round(($start + $k * 0.064) * 1000) / 1000.0}]
        if {[clear_of_straps $y]} {
            lappend tracks $y
        }
    }
    if {[llength $tracks] < 2 * $pt_half} {
        error "pins: [llength $tracks] free M6 tracks for $pt_half pass-through bits"
    }
    for {set i 0} {$i < $pt_half} {incr i} {
        set bit [expr {$first + $i}]
        set y [lindex $tracks [expr {round($i * ([llength $tracks] - 1) / double($pt_half - 1))}]]
        place_edge_pin "pt_in\[$bit\]" $row_pin_layer 0 $y {0.4 0.032}
        place_edge_pin "pt_out\[$bit\]" $row_pin_layer $die_right $y {0.4 0.032}
    }
}

# Spine band, listed from south to north
# The clocks sit mid-band, where the trunk leaves for the spine centre.
set west [concat [bus scan_in 9] scan_en [bus ring_in_data 8] ring_in_valid ring_rst_n \
    ring_clk clk rst_n smp_valid [bus smp_data 72] smp_ready]
set east [concat [bus scan_out 9] [bus ring_out_data 8] ring_out_valid \
    res_valid [bus res_data 128] res_ready]

foreach {pins x tracks} [list $west 0 7 $east $die_right 5] {
    set pitch [expr {$tracks * 0.048}]
    set span [expr {([llength $pins] - 1) * $pitch}]
    if {$span > $spine - 2.0} {
        error "pins: [llength $pins] pins need [format %.1f $span] um of a [format %.1f $spine] um spine"
    }
    set y0 [expr {$part_height + ($spine - $span) / 2}]
    set i 0
    foreach pin $pins {
        set y [on_track [expr {$y0 + $i * $pitch}] 0.012 0.048]
        place_edge_pin $pin $spine_pin_layer $x $y {0.4 0.024}
        incr i
    }
}

set placed [llength [concat $west $east]]
incr placed [expr {4 * $pt_half}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pins: $placed of $ports signal ports placed"
}
