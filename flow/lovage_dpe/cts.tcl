source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/latency.tcl
source flow/lovage_dpe/stations.tcl

load_stage 3_place
source flow/lovage_dpe/timing.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set row_dbu [ord::microns_to_dbu $row_height]
set site_dbu [ord::microns_to_dbu $site_width]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_bottom [[[$block findInst u_part4] getBBox] yMax]
set spine_top [[[$block findInst u_part0] getBBox] yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2 / $row_dbu * $row_dbu}]
set strong_buffer BUFx16f_ASAP7_75t_$first_vt_tag
set branch_buffer BUFx12f_ASAP7_75t_$first_vt_tag
set delay_buffer BUFx4_ASAP7_75t_$first_vt_tag

# A clock buffer at (x, y) on the input net, driving a new clock net named
# after it with the suffix _net. A net may not share its driver's name: the
# SPEF reader then leaves the net's load pins unannotated (41 trunk and branch
# nets in the top-route-3 sign-off run's parasitics check). Detailed placement
# legalizes the buffer later.
proc clock_buffer {name master_name x y input} {
    global block site_dbu row_dbu
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x [expr {int($x - [$master getWidth] / 2) / $site_dbu * $site_dbu}]
    set y [expr {int($y) / $row_dbu * $row_dbu}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc pin_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Trunk
# clk enters on the west edge in the spine band, and strong buffers about
# 110 um apart along the middle of the spine carry it to a tap at the centre.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_start [expr {[$pin_box xMax] + [ord::microns_to_dbu 2.0]}]
set trunk_stages [expr {int(ceil(($centre_x - $trunk_start) / double([ord::microns_to_dbu 110.0])))}]
set net $port_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
    set x [expr {$trunk_start + $stage * ($centre_x - $trunk_start) / $trunk_stages}]
    set net [clock_buffer clk_trunk_$stage $strong_buffer $x $spine_middle $net]
}
set tap_net $net

# Partition branch
# The eight clock pins stand at four x positions, shared by the north and
# south rows and symmetric about the centre. An H of equal arms reaches them:
# the centre, a buffer midway between each pair of columns, then one buffer
# on each column's pin line between its two partitions.
set part_root [clock_buffer clk_part_root $branch_buffer $centre_x $spine_middle $tap_net]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [pin_x [$block findInst u_part$column] clk]
}
foreach {half first} {west 0 east 2} {
    set left [lindex $column_x $first]
    set right [lindex $column_x [expr {$first + 1}]]
    set half_net [clock_buffer clk_part_$half $branch_buffer [expr {($left + $right) / 2}] $spine_middle $part_root]
    foreach column [list $first [expr {$first + 1}]] {
        set column_net [clock_buffer clk_part_column$column $branch_buffer [lindex $column_x $column] $spine_middle $half_net]
        foreach name [list u_part$column u_part[expr {$column + 4}]] {
            move_sinks [list [[$block findInst $name] findITerm clk]] $column_net
        }
    }
}

# Pass-through branch
# Each station is a column of 260 flops across its row in a channel. A buffer
# on the spine's middle in each channel feeds one root at the middle of each
# of its two columns, and the tree builder then fills in each column.
set pt_root [clock_buffer clk_pt_root $branch_buffer $centre_x $spine_middle $tap_net]
set column_nets {}
for {set channel 0} {$channel < 3} {incr channel} {
    set channel_x [expr {([[[$block findInst u_part$channel] getBBox] xMax] + [[[$block findInst u_part[expr {$channel + 1}]] getBBox] xMin]) / 2}]
    set channel_net [clock_buffer clk_pt_channel$channel $branch_buffer $channel_x $spine_middle $pt_root]
    foreach row {south north} {
        set flops [station_registers $block u_pt_$row$channel]
        set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
        set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set column_net [clock_buffer clk_pt_${row}$channel $branch_buffer $channel_x $middle $channel_net]
        move_sinks [lmap flop $flops {$flop findITerm CLK}] $column_net
        lappend column_nets [$column_net getName]
    }
}

# Spine branch
# Every other sink of clk stays on the tap and moves to the spine root.
set spine_root [clock_buffer clk_spine_root $branch_buffer $centre_x $spine_middle $tap_net]
set spine_sinks {}
foreach iterm $sinks {
    if {[$iterm getNet] eq $port_net} {
        lappend spine_sinks $iterm
    }
}
move_sinks $spine_sinks $spine_root

global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|part|pt|spine)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Clock trees
# The builder fills in the spine registers, the six station columns, the
# result stage's gated branch and ring_clk. ring_clk is slow and gets one
# tree from its pin, balanced by the builder against the partitions' ring_clk
# insertion delay.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set buffers {}
foreach drive {4 8 12f} {
    lappend buffers BUFx${drive}_ASAP7_75t_$first_vt_tag
}
clock_tree_synthesis -clk_nets [concat [$spine_root getName] $column_nets $gated_nets ring_clk] \
    -root_buf $branch_buffer -buf_list $buffers -sink_clustering_enable -repair_clock_nets
global_connect
detailed_placement

# Far sinks
# A leaf buffer sits near its cluster's centre, and ring_clk's registers lie
# from the west edge (ring_in) to the east edge (ring_out): in top-route-3 one
# leaf net ran 130 um to ring_out's registers and gave 217 ps of clock slew at
# the typical corner, where sign-off allows 60. Registers more than
# far_sink_um from their leaf buffer move to a buffer of their own, placed at
# their centre and driven from the leaf net.
set far_sink_um 60.0
set far_sink_dbu [ord::microns_to_dbu $far_sink_um]
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_report [open $report_dir/4_cts_far_sinks.rpt w]
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [iterm_centre $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getIoType] ne "INPUT"} continue
        lassign [iterm_centre $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_sink_dbu} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name clk_far_sinks_$split_count
    set far_net [clock_buffer $name BUFx8_ASAP7_75t_$first_vt_tag \
        [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] $net]
    move_sinks $far $far_net
    puts $split_report [format "%-40s %3d registers to %s" [$net getName] [llength $far] $name]
    incr split_count
}
puts $split_report "$split_count leaf nets split at $far_sink_um um"
close $split_report
puts "cts: $split_count clock leaf nets had registers beyond $far_sink_um um"
if {$split_count} {
    detailed_placement
}

# Branch balance
# The six station columns are evened out first, then the three branches. The
# partitions' registers see their clock pins' arrival plus the insertion
# delay in their slow view. Each root whose sinks' mean arrival at the slow
# corner is early gets delay buffers ahead of it until they agree.
set ::clock_tree_built 1
source flow/lovage_dpe/timing.tcl
estimate_parasitics -placement

set part_tree_ps [liberty_tree_delay $build_dir/part/dpe_part_slow.lib clk max_clock_tree_path]

proc mean_arrival {pins} {
    sta::find_timing
    lassign [arrival_spread $pins arrival_max_rise] count least mean greatest
    return $mean
}

# Delay buffers ahead of a root until the mean arrival of its sinks, plus an
# offset, reaches the target. A buffer that would overshoot by more than it
# closes is taken out again.
proc pad_to_target {root_name pins offset target} {
    global block delay_buffer
    set root [$block findInst $root_name]
    set arrival [expr {[mean_arrival $pins] + $offset}]
    set added 0
    while {$arrival < $target} {
        set input [[$root findITerm A] getNet]
        lassign [$root getLocation] x y
        set net [clock_buffer ${root_name}_delay$added $delay_buffer $x $y $input]
        move_sinks [list [$root findITerm A]] $net
        estimate_parasitics -placement
        set padded [expr {[mean_arrival $pins] + $offset}]
        if {$padded - $target > $target - $arrival} {
            set buffer [$block findInst ${root_name}_delay$added]
            move_sinks [list [$root findITerm A]] $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        set arrival $padded
        incr added
    }
    return [list $arrival $added]
}

# Sinks of each column root and branch root
set station_flops [dict create]
foreach row {south north} {
    for {set channel 0} {$channel < 3} {incr channel} {
        foreach flop [station_registers $block u_pt_$row$channel] {
            dict set station_flops [string map {\\ {}} [$flop getName]] clk_pt_${row}$channel
        }
    }
}
set sinks [dict create clk_part_root [get_pins u_part*/clk]]
foreach pin [clock_pins_of clk] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $station_flops $name]} {
        dict lappend sinks [dict get $station_flops $name] $pin
        dict lappend sinks clk_pt_root $pin
    } else {
        dict lappend sinks clk_spine_root $pin
    }
}

# Station columns first, then the three branches
set balance_report [open $report_dir/4_cts_balance.rpt w]
puts $balance_report [format "partition insertion delay %.1f ps at %s" $part_tree_ps $setup_corner]
set columns [lsearch -all -inline [dict keys $sinks] {clk_pt_[ns]*}]
foreach {level roots} [list columns $columns branches {clk_part_root clk_pt_root clk_spine_root}] {
    set arrivals [dict create]
    foreach root $roots {
        set offset [expr {$root eq "clk_part_root" ? $part_tree_ps : 0.0}]
        dict set arrivals $root [expr {[mean_arrival [dict get $sinks $root]] + $offset}]
    }
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts $balance_report [format "%s: target mean arrival %.1f ps" $level $target]
    foreach root $roots {
        set offset [expr {$root eq "clk_part_root" ? $part_tree_ps : 0.0}]
        lassign [pad_to_target $root [dict get $sinks $root] $offset $target] after added
        puts $balance_report [format "  %-16s %7.1f -> %7.1f ps with %d delay buffers" \
            $root [dict get $arrivals $root] $after $added]
    }
}
close $balance_report
global_connect
detailed_placement
estimate_parasitics -placement

report_cts -out_file $report_dir/4_cts_tree.rpt
report_clock_skew -setup -scenes $setup_corner > $report_dir/4_cts_skew.rpt
report_clock_skew -hold -scenes $hold_corner >> $report_dir/4_cts_skew.rpt
report_clock_latency -scenes $setup_corner >> $report_dir/4_cts_skew.rpt
report_clock_latency -scenes $hold_corner >> $report_dir/4_cts_skew.rpt
report_latency_groups $report_dir/4_cts_latency.rpt

# Setup, then hold
# The pass-through keeps its placed repeaters. The hold margin covers the
# difference between placement estimates and extracted parasitics, and the
# partitions' own hold, which their views give only at their pins.
set hold_margin_ps 15
hold_pass_through $block 1
repair_timing -setup
free_first_segments $block
repair_hold_guarded $block $hold_margin_ps
hold_pass_through $block 0

detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement

report_stage 4_cts
save_stage 4_cts
