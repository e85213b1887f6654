# Signal pins on M5 along the spine edge

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch 0.048
set track_offset 0.012
set group_gap 1.92
set strap_clearance 0.15

# M5 straps, to keep the pins clear of them
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
}

proc clear_of_straps {x} {
    global straps strap_clearance
    foreach strap $straps {
        lassign $strap left right
        if {$x > $left - $strap_clearance && $x < $right + $strap_clearance} {
            return 0
        }
    }
    return 1
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# West to east: bank read port under the banks, clocks and resets in the
# middle, then the sample link, the ring and scan.
set groups [list \
    [concat brd_req_valid [bus brd_req_addr 8] [bus brd_req_sel 2]] \
    [bus brd_data 128] \
    bank_done \
    {clk rst_n cfg_rst_n ring_clk ring_rst_n} \
    [concat din_valid din_skip [bus din_data 72] din_credit] \
    [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]] \
    [concat scan_en [bus scan_in 9] [bus scan_out 9]]]

# The widest pitch, in whole tracks, at which every group fits on the edge
proc pin_positions {groups pitch first last} {
    global track_pitch group_gap
    set positions {}
    set x $first
    foreach group $groups {
        foreach pin $group {
            while {![clear_of_straps $x]} {
                set x [expr {$x + $track_pitch}]
            }
            lappend positions $pin $x
            set x [expr {$x + $pitch}]
        }
        set x [expr {$x + $group_gap}]
    }
    if {$x - $group_gap > $last} {
        return {}
    }
    return $positions
}

foreach pin [join $groups] {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "pins: the netlist has no port $pin"
    }
}
if {[llength [$block getBTerms]] != [llength [join $groups]] + 2} {
    error "pins: the netlist has [llength [$block getBTerms]] ports, the groups name [llength [join $groups]] and two supplies"
}

# Positions depend only on the outline and the straps, so every copy of the
# partition, mirrored or not, has the same order at the same x.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set first [expr {$track_offset + 40 * $track_pitch}]
set last [expr {$die_width - 2.0}]
set positions {}
for {set tracks 10} {$tracks >= 4 && ![llength $positions]} {incr tracks -1} {
    set positions [pin_positions $groups [expr {$tracks * $track_pitch}] $first $last]
}
if {![llength $positions]} {
    error "pins: the [llength [join $groups]] pins do not fit on a [format %.1f $die_width] um edge"
}
foreach {pin x} $positions {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.384} -force_to_die_boundary -placed_status
}
