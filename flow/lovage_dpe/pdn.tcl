# Power grid: M8 and M9 mesh over the die, dropping to the partitions' M5
# pins and to the top's own rails in the spine, channels and edge strips
source flow/lib/pdn.tcl

define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.296

# Mesh straps of a net are 10 um apart. On M9 every bump site (VDD at
# x = 25 + 50i, VSS at 50i) lands on a strap of its own net. The M8 straps lie
# 0.57 um lower than the M9 pattern's offset would put them, so that the
# middles of both partition rows' supply pins (y = 72.36 and 257.58 um) fall
# within 0.11 um of the middle of a gap between a VSS and a VDD strap, which
# leaves the centre stacks' M8 fingers (below) 1 um from the other net's strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.43 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0 -starts_with POWER

# Vias above M5 get a wider cut pitch than pdngen's default, which breaks
# the deck's V6 spacing and leaves V8 arrays that the GDS check refuses.
set stack_cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Partitions: their M5 supply pins take stacks from the M8 straps above.
# The grid's keep-out around them is half the placement keep-out. With the
# full 1 um, the spine's M5 straps stopped short of its outermost VSS rails,
# 1.08 um from the partitions, since a via there would have come within M5
# spacing of the keep-out. Those two rails then reached the grid at only 56
# of 123 straps, and top-route-6 failed the VSS drop (2.31%) on buffers in
# the spine's bottom row.
set grid_halo_um [expr {$partition_halo_um / 2}]
define_pdn_grid -name partitions -macro -cells $hardened -voltage_domains CORE \
    -halo [lrepeat 4 $grid_halo_um]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

# Centre stacks
# The sign-off drop analysis takes a partition's current into each of its M5
# supply pins at the pin's middle. The pins are 0.12 um straps across the
# partition, and the nearest M8 strap of the same net lies 2.4 to 2.6 um from
# that middle, so each pin's 2 mA ran through about 10 ohm of strap: on
# top-route-4's second final, the partitions' nodes read 20 mV of VSS drop
# even with every M9 strap fed, and 41 mV (5.92%) at the bump sites.
# Each pin gets a stack at its middle: six V5 rows to an M6 pad beside the
# pin, ten columns of V6 and V7 from the pad (each column on an M7 line of its
# own width, as the deck wants V6 to be as wide as its M7), and an M8 finger
# from those columns to the nearest M8 strap of the pin's net, which it
# joins. VSS pads and fingers lie west of their pin and VDD ones east of
# theirs, since each VDD pin runs 0.192 um east of a VSS pin; the fingers of
# the two nets keep the deck's 1 um M8 spacing from each other and from the
# straps of the other net. The M6 pads stay within the deck's 640 nm M6 width.
proc centre_stack_via {block name bottom rows} {
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne $bottom || [$params getNumCutCols] != 1} continue
        $params setNumCutRows $rows
        set new [odb::dbVia_create $block $name]
        $new setViaParams $params
        return $new
    }
    error "centre stacks: no single-column grid via from $bottom to copy"
}

proc add_centre_stacks {block master_name} {
    set tech [ord::get_db_tech]
    set nm [expr {[$tech getDbUnitsPerMicron] / 1000.0}]
    set m5 [$tech findLayer M5]
    set m6 [$tech findLayer M6]
    set m8 [$tech findLayer M8]
    set rows 6
    set columns 10
    set v5 [centre_stack_via $block centre_v5 M5 $rows]
    set v6 [centre_stack_via $block centre_v6 M6 $rows]
    set v7 [centre_stack_via $block centre_v7 M7 $rows]
    # Distances from the pin's centre line, in nm: first column, column
    # pitch (the grid's cut pitch), M6 pad, M8 finger
    set first [expr {round(600 * $nm)}]
    set pitch [expr {round(114 * $nm)}]
    set last [expr {$first + ($columns - 1) * $pitch}]
    set pad_half [expr {round(312 * $nm)}]
    set pad_inner [expr {round(23 * $nm)}]
    set pad_outer [expr {$last + round(33 * $nm)}]
    set finger_inner [expr {round(450 * $nm)}]
    set finger_outer [expr {$last + round(330 * $nm)}]
    set finger_past [expr {round(355 * $nm)}]
    set m8_spacing [expr {round(1000 * $nm)}]
    set stacks 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} {
            error "centre stacks: [$inst getName] is placed $orient"
        }
        set box [$inst getBBox]
        # M8 straps of each net across the partition
        foreach net_name {VSS VDD} {
            set across($net_name) {}
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
                    if {[$sbox xMin] > [$box xMin] || [$sbox xMax] < [$box xMax]} continue
                    lappend across($net_name) [list [$sbox yMin] [$sbox yMax]]
                }
            }
        }
        foreach net_name {VSS VDD} side {-1 1} other_name {VDD VSS} {
            set net [$block findNet $net_name]
            set straps $across($net_name)
            set other_straps $across($other_name)
            set wire [odb::dbSWire_create $net ROUTED]
            set pins 0
            foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
                foreach geom [$mpin getGeometry] {
                    if {[$geom getTechLayer] ne $m5} continue
                    incr pins
                    set x [expr {[$box xMin] + ([$geom xMin] + [$geom xMax]) / 2}]
                    if {$orient eq "MX"} {
                        set y [expr {[$box yMax] - ([$geom yMin] + [$geom yMax]) / 2}]
                    } else {
                        set y [expr {[$box yMin] + ([$geom yMin] + [$geom yMax]) / 2}]
                    }
                    set near {}
                    foreach strap $straps {
                        set middle [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
                        if {$near eq "" || abs($middle - $y) < abs([lindex $near 2] - $y)} {
                            set near [list {*}$strap $middle]
                        }
                    }
                    if {$near eq ""} {
                        error "centre stacks: no $net_name M8 strap crosses [$inst getName]"
                    }
                    odb::dbSBox_create $wire $v5 $x $y STRIPE
                    if {$side < 0} {
                        odb::dbSBox_create $wire $m6 [expr {$x - $pad_outer}] [expr {$y - $pad_half}] \
                            [expr {$x + $pad_inner}] [expr {$y + $pad_half}] STRIPE
                        set finger_x [list [expr {$x - $finger_outer}] [expr {$x - $finger_inner}]]
                    } else {
                        odb::dbSBox_create $wire $m6 [expr {$x - $pad_inner}] [expr {$y - $pad_half}] \
                            [expr {$x + $pad_outer}] [expr {$y + $pad_half}] STRIPE
                        set finger_x [list [expr {$x + $finger_inner}] [expr {$x + $finger_outer}]]
                    }
                    for {set k 0} {$k < $columns} {incr k} {
                        set column [expr {$x + $side * ($first + $k * $pitch)}]
                        odb::dbSBox_create $wire $v6 $column $y STRIPE
                        odb::dbSBox_create $wire $v7 $column $y STRIPE
                    }
                    if {[lindex $near 2] > $y} {
                        set finger_y [list [expr {$y - $finger_past}] [lindex $near 1]]
                    } else {
                        set finger_y [list [lindex $near 0] [expr {$y + $finger_past}]]
                    }
                    # The deck wants 1 um between M8 shapes: the finger's free end
                    # keeps that from the other net's straps
                    foreach other $other_straps {
                        set gap [expr {max([lindex $other 0] - [lindex $finger_y 1], [lindex $finger_y 0] - [lindex $other 1])}]
                        if {$gap < $m8_spacing} {
                            error "centre stacks: the $net_name finger at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) over [$inst getName] lies [ord::dbu_to_microns $gap] um from the other net's M8 strap"
                        }
                    }
                    odb::dbSBox_create $wire $m8 [lindex $finger_x 0] [lindex $finger_y 0] \
                        [lindex $finger_x 1] [lindex $finger_y 1] STRIPE
                    incr stacks
                }
            }
            if {!$pins} {
                error "centre stacks: $master_name has no M5 $net_name pin"
            }
        }
    }
    return $stacks
}

puts "centre stacks: [add_centre_stacks [ord::get_db_block] $hardened] over the partitions' supply pins"
