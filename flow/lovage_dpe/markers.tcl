# Markers that detailed routing leaves, and a local repair for them
#
# On the top, the router's last markers stood between neighbouring cells in
# the spine (in one attempt a short on M1 between a repair buffer and the
# gate beside it), and the router's own late passes did not clear them. The
# cells that touch a marker are moved a few sites apart, with every other
# cell held, and the nets on them are routed again.

# Markers of a router report, each a list {type nets insts layer box}, with
# the box in database units
proc read_markers {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set markers {}
    set type ""
    set sources {}
    foreach line [split $text \n] {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
            $line -> x1 y1 x2 y2 layer]} {
            set nets {}
            set insts {}
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    lappend nets $name
                } elseif {[regexp {^inst:(.*)$} $source -> name]} {
                    lappend insts $name
                }
            }
            lappend markers [list $type $nets $insts $layer \
                [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
        } elseif {[string trim $line] ne ""} {
            error "markers: unparsed line in $file: $line"
        }
    }
    return $markers
}

# Cells of a marker: those named in it, and those on its nets whose outline
# lies within two rows of it
proc marker_cells {block marker} {
    lassign $marker type nets insts layer box
    lassign $box x1 y1 x2 y2
    set reach [ord::microns_to_dbu 0.54]
    set cells {}
    foreach name $insts {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend cells $inst
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set outline [[$iterm getInst] getBBox]
            if {[$outline xMax] + $reach < $x1 || [$outline xMin] - $reach > $x2
                || [$outline yMax] + $reach < $y1 || [$outline yMin] - $reach > $y2} continue
            lappend cells [$iterm getInst]
        }
    }
    return [lsort -unique $cells]
}

# Move the movable cells of the markers apart and remove the wires of every
# net on them, except the nets in keep (the pass-through's long runs, whose
# straight guides only the route stage builds), which must then not be on a
# moved cell. Returns the number of cells moved.
proc spread_marker_cells {block markers keep} {
    set cells {}
    foreach marker $markers {
        foreach inst [marker_cells $block $marker] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
                lappend cells $inst
            }
        }
    }
    set cells [lsort -unique $cells]
    if {![llength $cells]} {
        return 0
    }
    set before [dict create]
    foreach inst $cells {
        dict set before [$inst getName] [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $cells {
        dpl::set_padding_inst $inst 2 2
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        dpl::set_padding_inst $inst 0 0
    }
    set moved 0
    set nets {}
    foreach inst $cells {
        if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
            incr moved
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    foreach marker $markers {
        foreach name [lindex $marker 1] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    set kept 0
    foreach net $nets {
        if {[lsearch -exact $keep $net] >= 0} {
            incr kept
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental
    puts "markers: [llength $cells] cells by [llength $markers] markers, $moved moved, wires of [expr {[llength $nets] - $kept}] nets removed, $kept pass-through runs kept"
    return $moved
}

# Cells that check_placement finds off the legal sites (overlapping, out of
# the rows or inside a partition), from its report written to file
proc illegal_cells {block file} {
    package require json
    file delete $file
    if {![catch {check_placement -verbose -report_file $file} message]} {
        return {}
    }
    if {![string match "*DPL-0033*" $message] || ![file exists $file]} {
        error "markers: check_placement stopped without its report in $file: $message"
    }
    set handle [open $file]
    set report [json::json2dict [read $handle]]
    close $handle
    set cells {}
    dict for {category entry} [dict get $report DPL category] {
        foreach violation [dict get $entry violations] {
            foreach source [dict get $violation sources] {
                if {[dict get $source type] ne "inst"} {
                    error "markers: check_placement names a [dict get $source type] in $file"
                }
                set inst [$block findInst [dict get $source name]]
                if {$inst eq "NULL"} {
                    error "markers: check_placement names [dict get $source name], which is not in the block"
                }
                lappend cells $inst
            }
        }
    }
    return [lsort -unique [concat $cells [misoriented_cells $block]]]
}

# Standard cells whose orientation does not fit their row, so that their
# supply pins lie on the other rail. check_placement does not look at this:
# in top-route-3 the route stage's repair had left hold buffers in R0 in MX
# rows, and check_supplies found them only in the final stage.
proc misoriented_cells {block} {
    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set fits {R0 {R0 MY} MX {MX R180} MY {MY R0} R180 {R180 MX}}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
        set y [lindex [$inst getLocation] 1]
        if {![dict exists $row_orient $y]} continue
        if {[$inst getOrient] ni [dict get $fits [dict get $row_orient $y]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Guides for every net with neither wires nor guides, which the detailed
# router would otherwise pass by. On top-route-5 the ECO stage's three clock
# balance buffers went in ahead of its incremental global route; each one's
# output net (clk_pt_*_balance_0_net) joins two pins 0.5 um apart, the
# incremental global route gave it no guides, not even when a pin was taken
# off and put back in a trial session, and the final stage stopped on it.
# Each such net gets the routing tiles around its pins, one tile wider on
# every side, on M1 to M4. Run after the incremental global route; returns
# the nets.
proc guide_unrouted_nets {block} {
    set tile [routing_tile $block]
    set guide_layers [lmap name {M1 M2 M3 M4} {[ord::get_db_tech] findLayer $name}]
    set unguided {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
            if {[llength $iterms] + [llength [$net getBTerms]] >= 2} {
                error "guide_unrouted_nets: net [$net getName] has no wire and no guides, and a port"
            }
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
        set x_low [expr {([tcl::mathfunc::min {*}$xs] / $tile - 1) * $tile}]
        set y_low [expr {([tcl::mathfunc::min {*}$ys] / $tile - 1) * $tile}]
        set x_high [expr {([tcl::mathfunc::max {*}$xs] / $tile + 2) * $tile}]
        set y_high [expr {([tcl::mathfunc::max {*}$ys] / $tile + 2) * $tile}]
        foreach layer $guide_layers {
            set box [odb::Rect]
            $box init $x_low $y_low $x_high $y_high
            odb::dbGuide_create $net $layer $layer $box 0
        }
        lappend unguided $net
    }
    puts "guides: [llength $unguided] nets without wires or guides got guides: [lmap net $unguided {$net getName}]"
    return $unguided
}
