# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a flop, through clock gates and buffers
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - INV* { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# The flop that a synchronizer's first stage feeds, through inverters
proc next_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[string match INV* $master] || [string match BUF* $master]} {
                if {[$iterm isInputSignal]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    error "scan_stitch: [$flop getName] feeds no second synchronizer stage"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# A port buffer, placed at the core edge beside its pin
proc port_buffer {name port} {
    global block core buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Units of one flop, or the two stages of a synchronizer kept together
set first_stages {}
set second_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[regexp {\.stage1\\?\[} [$inst getName]]} {
        lappend first_stages $inst
        lappend second_stages [next_stage $inst]
    }
}
set units [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {$inst in $second_stages} continue
    set port [clock_port $inst]
    if {![dict exists $scan_chains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which has no chains"
    }
    set flops [list $inst]
    set index [lsearch $first_stages $inst]
    if {$index >= 0} {
        lappend flops [lindex $second_stages $index]
    }
    dict lappend units $port [list {*}[centre $inst] $flops]
}

# Order of one chain's units: up the west half of its column and back down the
# east half, in bands that are walked alternately east and west, so that the
# chain starts and ends near the pins on the south edge.
proc column_order {column band} {
    set column [lsort -integer -index 0 $column]
    set half [expr {[llength $column] / 2}]
    set order {}
    foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] \
        direction {increasing decreasing} {
        set bands [dict create]
        foreach unit $part {
            dict lappend bands [expr {[lindex $unit 1] / $band}] $unit
        }
        set flip 0
        foreach key [lsort -integer -$direction [dict keys $bands]] {
            set sense [expr {$flip ? "decreasing" : "increasing"}]
            lappend order {*}[lsort -integer -$sense -index 0 [dict get $bands $key]]
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# Columns of equal flop count, west to east, one a chain
set band [ord::microns_to_dbu $scan_band_um]
set chain 0
set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-9s %6s  %s" chain clock flops "first and last flop"]
set order_file [open $report_dir/scan_chains.tsv w]
foreach {port count} $scan_chains {
    set domain [lsort -integer -index 0 [dict get $units $port]]
    set total [flop_count $domain]
    set columns {}
    set column {}
    set taken 0
    foreach unit $domain {
        lappend column $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= $total * ([llength $columns] + 1) / $count && [llength $columns] < $count - 1} {
            lappend columns $column
            set column {}
        }
    }
    lappend columns $column

    foreach column $columns {
        set flops {}
        foreach unit [column_order $column $band] {
            lappend flops {*}[lindex $unit 2]
        }

        set input [port_buffer scan_in_buffer_$chain "scan_in\[$chain\]"]
        reconnect $input A [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set net [odb::dbNet_create $block scan_in_buffered_$chain]
        [$input findITerm Y] connect $net
        set position 0
        foreach flop $flops {
            reconnect $flop SI $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$flop getName]_scan]
                [$flop findITerm QN] connect $net
            }
            puts $order_file "$chain\t$position\t$port\t[$flop getName]"
            incr position
        }

        # The tie that held the port low goes with the other loose ties below.
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set tie [driver_of $out_net]
        if {$tie ne "NULL"} {
            $tie disconnect
        }
        set output [port_buffer scan_out_buffer_$chain "scan_out\[$chain\]"]
        [$output findITerm A] connect $net
        [$output findITerm Y] connect $out_net

        puts $chain_report [format "%-6d %-9s %6d  %s %s" $chain $port [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
}
close $order_file

# Tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_lo 0]} continue
    set net [[$inst findITerm [lindex $tie_lo 1]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts $chain_report "\n$removed tie cells removed"
close $chain_report
puts "scan_stitch: $chain chains, $removed tie cells removed"
global_connect
