# Checks that stop a stage

# Macros fixed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend problems "$name is off the manufacturing grid at ($x, $y)"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {![llength $macros]} {
        lappend problems "the design has no macro"
    }
    if {[llength $problems]} {
        error "check_macros: [join $problems {; }]"
    }
    puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin on a net of its own kind, and each supply net in one piece
proc check_supplies {} {
    set block [ord::get_db_block]
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "check_supplies: [llength $problems] supply pins are wrong: [join [lrange $problems 0 9] {; }]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
    puts "check_supplies: every supply pin connected"
}
