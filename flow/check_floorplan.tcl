# Placed partition against its floorplan and scan targets
source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach name $macro_names {
    read_lef $platform_dir/lef/$name.lef
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc judge {ok what} {
    global failures
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc area {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set row_pair [expr {2 * $row_height}]
foreach {what length} [list "die height" [um [$die dy]] "core height" [um [$core dy]]] {
    set pairs [expr {$length / $row_pair}]
    judge [expr {abs($pairs - round($pairs)) < 1e-6}] [format "%s %.3f um is %.2f row pairs" $what $length $pairs]
}
set excess [expr {[um [$core dx]] - [um [$core dy]]}]
judge [expr {abs($excess - 7.0) < $site_width}] [format "core width exceeds height by %.3f um (7 um for the 2:1 die)" $excess]

# Utilization
set macro_area 0.0
set placed_area 0.0
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $size}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        incr logic_cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL"} {
    judge 0 "the database records its synthesized cell area"
} else {
    set start [expr {100 * ([$synth_area getValue] + $macro_area) / [area $core]}]
    judge [expr {$start > 52.0 && $start <= 54.0}] [format "starting utilization %.2f%% (54%%)" $start]
}
set placed [expr {100 * $placed_area / [area $core]}]
judge [expr {$placed <= 64.0}] [format "placed utilization %.2f%% (at most 64%%)" $placed]
set share [expr {100.0 * $slvt / $logic_cells}]
judge [expr {$share <= 100 * $slvt_max_share}] [format "SLVT %.1f%% of cells (at most %.0f%%)" $share [expr {100 * $slvt_max_share}]]

# Macros
set core_top [$core yMax]
foreach {leaf orient} {u_bank_t1_lo MY u_bank_t1_hi R0 u_bank_t2_lo MY u_bank_t2_hi R0 u_dwell R0} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$leaf\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    judge [expr {[llength $found] == 1}] "one macro instance for $leaf"
    if {[llength $found] != 1} continue
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set macro($leaf) $box
    judge [expr {[$inst getOrient] eq $orient}] "$leaf is $orient ([$inst getOrient])"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$leaf is fixed ([$inst getPlacementStatus])"
    set gap [expr {$core_top - [$box yMax]}]
    judge [expr {$gap >= 0 && $gap < [ord::microns_to_dbu 0.048]}] [format "%s is within one M4 pitch of the far core edge (%.3f um)" $leaf [um $gap]]
    judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}] "$leaf is inside the core"
}
foreach trip {t1 t2} {
    if {![info exists macro(u_bank_${trip}_lo)] || ![info exists macro(u_bank_${trip}_hi)]} continue
    set lane [expr {[um [$macro(u_bank_${trip}_hi) xMin]] - [um [$macro(u_bank_${trip}_lo) xMax]]}]
    judge [expr {$lane >= 19.9 && $lane <= 20.1}] [format "trip %s pair faces a %.2f um lane (20 um)" $trip $lane]
}

# Keep-outs
set halo [ord::microns_to_dbu 2.0]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach leaf [array names macro] {
        set keep $macro($leaf)
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "no cell within 2 um of a macro ($intruders)"
set lanes 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach trip {t1 t2} {
        if {[info exists macro(u_bank_${trip}_lo)] && [$box xMin] >= [$macro(u_bank_${trip}_lo) xMax]
            && [$box xMax] <= [$macro(u_bank_${trip}_hi) xMin]} {
            incr lanes
        }
    }
}
judge [expr {$lanes == 2}] "both lanes keep a soft blockage for hold buffers ($lanes)"

# Pins
set pin_layer_object [[ord::get_db_tech] findLayer $pin_layer]
set misplaced {}
set order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {$name in {VDD VSS}} {
        set layers {}
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        judge [expr {[lsort -unique $layers] eq $top_supply_layer}] "$name pins are on $top_supply_layer"
        continue
    }
    if {[llength $bpins] != 1} {
        lappend misplaced $name
        continue
    }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [$box getTechLayer] ne $pin_layer_object || [$box yMin] != [$die yMin]
        || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend misplaced $name
        continue
    }
    lappend order [list [$box xMin] $name]
}
judge [expr {![llength $misplaced]}] "every signal pin is on $pin_layer at the spine edge ([lrange $misplaced 0 9])"
set interfaces {brd_req_* brd_data* bank_done {clk *rst_n ring_clk} din_* {ring_in_* ring_out_*} scan_*}
set previous -1
set sequence {}
foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    for {set group 0} {$group < [llength $interfaces]} {incr group} {
        set matched 0
        foreach pattern [lindex $interfaces $group] {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {$matched} break
    }
    if {$group != $previous} {
        lappend sequence $group
        set previous $group
    }
}
judge [expr {$sequence eq {0 1 2 3 4 5 6}}] "pins run west to east by interface ($sequence)"

# Layers
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]} {
                lappend high [$net getName]
            }
        }
    }
}
judge [expr {![llength $high]}] "no supply wire above $max_signal_layer ([lsort -unique $high])"
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> limit_supply
judge [expr {$max_signal_layer eq $limit_layer}] "flow routes signals up to $max_signal_layer (limit $limit_layer)"
judge [expr {$top_supply_layer eq $limit_supply}] "flow puts supply pins on $top_supply_layer (limit $limit_supply)"

# Scan
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst getMaster] getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set plain {}
set loose_enable {}
set loose_input {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDF* $master]} {
        incr flops
        set input [source_port [[$inst findITerm SI] getNet]]
        if {![string match SDF* $input] && ![string match scan_in* $input]} {
            lappend loose_input [$inst getName]
        }
    }
    if {[string match SDF* $master] || [string match ICG* $master]} {
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend loose_enable [$inst getName]
        }
    }
}
judge [expr {![llength $plain]}] "every flop is a scan flop ([llength $plain] plain, $flops scan)"
judge [expr {![llength $loose_enable]}] "every scan flop and clock gate has SE from scan_en ([lrange $loose_enable 0 4])"
judge [expr {![llength $loose_input]}] "every SI is on a chain ([lrange $loose_input 0 4])"

# Chains, traced back from each scan output through buffers
proc driver_inst {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set next [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
        }
        set net $next
    }
    return ""
}

proc is_flop {item} {
    return [expr {[string match *_p_odb__dbInst $item] && [string match SDF* [[$item getMaster] getName]]}]
}

set chain_clocks {clk clk clk clk clk clk clk clk ring_clk}
set chained 0
set broken {}
set mixed {}
set bad_ends {}
set split_pairs {}
set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set length 0
    set successor ""
    set item [driver_inst [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[is_flop $item] && [regexp {\.stage1\\?\[} [$item getName]]} {
        lappend bad_ends $chain
    }
    while {[is_flop $item] && $length < 20000} {
        incr length
        if {[clock_root $item] ne [lindex $chain_clocks $chain]} {
            lappend mixed [$item getName]
        }
        if {[regexp {\.stage1\\?\[} [$item getName]]
            && ($successor eq "" || [driver_inst [[$successor findITerm D] getNet]] ne $item)} {
            lappend split_pairs [$item getName]
        }
        set successor $item
        set item [driver_inst [[$item findITerm SI] getNet]]
    }
    if {$item ne "scan_in\[$chain\]"} {
        lappend broken $chain
    }
    lappend lengths $length
    incr chained $length
}
set clk_lengths [lrange $lengths 0 end-1]
judge [expr {![llength $broken]}] "each chain runs from scan_in\[i\] to scan_out\[i\] (broken: $broken)"
judge [expr {$chained == $flops}] "the chains hold every scan flop ($chained of $flops)"
judge [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 2}] "the clk chains are balanced ($clk_lengths; ring chain [lindex $lengths end])"
judge [expr {![llength $mixed]}] "each chain stays in its own clock ([lrange $mixed 0 4])"
judge [expr {![llength $bad_ends] && ![llength $split_pairs]}] "synchronizer stages are adjacent and end no chain ($bad_ends [lrange $split_pairs 0 4])"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
