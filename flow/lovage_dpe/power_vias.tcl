# Power via stacks under the deck's M6 width limit
#
# pdngen stacks vias from the top's M5 straps (and the partitions' M5 pins) to
# the 1.6 um M8 straps with as many cut rows as the M8 strap's width holds
# (14), and puts an M6 patch of the stack's height beside them (a DRCFILL
# shape of the grid), so each stack's M6 is 1.54 um tall. The deck allows M6
# at most 640 nm across its length (M6.W.2): the sign-off run on
# top-route-3's GDS found 1,948 such stacks.
#
# Every generated via of the stack (V5, V6 and V7 cuts) gets at most as many
# cut rows as keep the via with an M6 side within the limit, centred where it
# was, and each M6 patch taller than the limit is cut to the height of the
# limited vias' M6. The V7 rows follow the V6 rows: V7 has no M7 enclosure of
# its own and sits in the M7 that the V6 via gives (V7.M7.EN.1 failed on
# top-route-4's first final database, where only the M6 vias were limited).

set m6_max_width_dbu [expr {int(round(0.640 * [[ord::get_db_tech] getDbUnitsPerMicron]))}]

# Cut rows that keep a via's M6 side within the limit
proc m6_fit_rows {params limit} {
    if {[[$params getTopLayer] getName] eq "M6"} {
        set enclosure [$params getYTopEnclosure]
    } else {
        set enclosure [$params getYBottomEnclosure]
    }
    set cut [$params getYCutSize]
    set spacing [$params getYCutSpacing]
    return [expr {($limit - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
}

proc limit_m6_power_vias {block limit} {
    # The fewest rows that any via with an M6 side may keep
    set fit {}
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {"M6" ni [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]} continue
        if {[$params getNumCutRows] <= 5} continue
        set rows [m6_fit_rows $params $limit]
        if {$rows < 1} {
            error "power vias: [$via getName] cannot keep its M6 side within $limit"
        }
        lappend fit $rows
    }
    if {![llength $fit]} {
        return {}
    }
    set fit [tcl::mathfunc::min {*}$fit]

    # V5, V6 and V7 vias over that
    set changed {}
    set pad 0
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ni {M5 M6 M7}} continue
        set rows [$params getNumCutRows]
        if {$rows <= $fit} continue
        $params setNumCutRows $fit
        $via setViaParams $params
        lappend changed "[$via getName] $rows -> $fit rows"
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                set pad [expr {max($pad, [$box yMax] - [$box yMin])}]
            }
        }
    }
    if {$pad > $limit} {
        error "power vias: the limited vias' M6 is $pad tall, over $limit"
    }

    # M6 patches of the grid
    set patches 0
    set layer [[ord::get_db_tech] findLayer M6]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set height [expr {[$box yMax] - [$box yMin]}]
                set width [expr {[$box xMax] - [$box xMin]}]
                if {$height <= $limit || $width >= $height} continue
                if {!$pad} {
                    error "power vias: an M6 patch of $height at ([$box xMin], [$box yMin]) and no limited via to size it by"
                }
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                set type [$box getWireShapeType]
                set x0 [$box xMin]
                set x1 [$box xMax]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 [expr {$middle - $pad / 2}] $x1 [expr {$middle - $pad / 2 + $pad}] $type
                incr patches
            }
        }
    }
    lappend changed "$patches M6 patches cut to $pad"
    return $changed
}
