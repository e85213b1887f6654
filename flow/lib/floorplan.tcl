# Floorplan helpers

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Rounded to the manufacturing grid, so that sums of sizes do not fall a unit short
proc on_grid {value} {
    return [expr {round($value * 1000) / 1000.0}]
}

# Standard-cell and macro area of the linked netlist, from the LEF sizes
proc design_areas {} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area]
}

# The one macro instance whose hierarchical name holds this instance name
proc find_macro {leaf} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "(^|\[./\])[string map {. \\.} $leaf](\[./\]|$)" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "find_macro $leaf: [llength $found] macro instances match ($found)"
    }
    return [lindex $found 0]
}
