# Whole detailed route after an ECO, shared by both levels' ECO stages
#
# Wires of every signal and clock net are removed after the ECO's global
# route, and its guides kept, so that the detailed router routes the whole
# block again from its guides, except the nets in keep (at the top, the
# pass-through's long runs, whose straight guides only the route stage
# builds). The partition's ECO stage stopped the same way on the rebuild
# with derived port budgets (u_banks.bank_wdata[458]'s scan enable). On
# top-route-5's route the ECO's incremental detailed route twice stopped
# with DRT-1231 (a pin without an access point) on cells that the ECO had
# neither moved nor come near (the nearest new cell 9.7 and 15.2 um away):
# engine_rd_data[86]'s scan input in the first pass, and
# u_distributor.entry[0][8]'s data input in the third. Its passes over the
# whole block took as long as a full detailed route's (30 and 32 minutes
# against the route stage's 34 and 35), and a retry on the half-routed
# result left 72 and 62 markers, so the block is routed again whole.
# Returns the number of wires removed.
proc remove_routed_wires {block keep} {
    set held [dict create]
    foreach net $keep {
        dict set held [$net getName] 1
    }
    set removed 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[dict exists $held [$net getName]]} {
            incr kept
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "reroute: wires of $removed nets removed for a whole detailed route, $kept held nets kept"
    return $removed
}
