# Power via arrays under the deck's M6 width limit
#
# pdngen stacks vias from the top's M5 straps (and the partitions' M5 pins) to
# the 1.6 um M8 straps with as many cut rows as the M8 strap's width holds
# (14), so each M6 pad of the stack is 1.54 um tall. The deck allows M6 at
# most 640 nm across its length (M6.W.2): the sign-off run on top-route-3's
# GDS found 1,948 such pads. Every generated via with an M6 side gets at most
# as many cut rows as keep its M6 enclosure within the limit, centred where
# it was; the M7 and M8 sides keep theirs.

set m6_max_width_dbu [expr {int(round(0.640 * [[ord::get_db_tech] getDbUnitsPerMicron]))}]

proc limit_m6_power_vias {block limit} {
    set changed {}
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        set bottom [[$params getBottomLayer] getName]
        set top [[$params getTopLayer] getName]
        if {$top eq "M6"} {
            set enclosure [$params getYTopEnclosure]
        } elseif {$bottom eq "M6"} {
            set enclosure [$params getYBottomEnclosure]
        } else {
            continue
        }
        set rows [$params getNumCutRows]
        set cut [$params getYCutSize]
        set spacing [$params getYCutSpacing]
        set fit [expr {($limit - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
        if {$fit < 1} {
            error "power vias: [$via getName] cannot keep its M6 side within $limit"
        }
        if {$rows <= $fit} continue
        $params setNumCutRows $fit
        $via setViaParams $params
        lappend changed "[$via getName] $rows -> $fit rows"
    }
    return $changed
}
