source flow/lovage_dpe/open.tcl
source flow/lib/checks.tcl
source flow/lovage_dpe/stations.tcl

load_stage 2_floorplan
read_constraints func
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use

# Every endpoint constrained before anything is placed
set setup_report $report_dir/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report]} {
    error "place: the constraints leave problems, listed in $setup_report"
}

# Geometry from the placed partitions
set block [ord::get_db_block]
set die [$block getDieArea]
set um [ord::microns_to_dbu 1.0]

proc box_of {name} {
    global block
    set box [[$block findInst $name] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_part4] west_edge - - spine_bottom
lassign [box_of u_part0] - spine_top
lassign [box_of u_part3] - - east_edge
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Pass-through stations
# Each bit's flop sits in its channel at the height of its own pins, so the
# M6 segments over the partitions run straight. An x4 flop drives each
# segment because no buffer may sit over a partition.
set station_master [[ord::get_db] findMaster $station_flop]
set row_dbu [ord::microns_to_dbu $row_height]
foreach {station channel} {
    u_pt_south0 0 u_pt_north0 0
    u_pt_south1 1 u_pt_north1 1
    u_pt_south2 2 u_pt_north2 2
} {
    set left [lindex [box_of u_part$channel] 2]
    set right [lindex [box_of u_part[expr {$channel + 1}]] 0]
    set x [expr {($left + $right - [$station_master getWidth]) / 2}]
    foreach inst [station_registers $block $station] {
        regexp {\[(\d+)} [$inst getName] -> bit
        $inst swapMaster $station_master
        set pin [lindex [[lindex [[$block findBTerm "pt_in\[$bit\]"] getBPins] 0] getBoxes] 0]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 / $row_dbu * $row_dbu}]
        $inst setLocation [expr {int($x)}] $y
        $inst setPlacementStatus FIRM
    }
}

# Port buffers
# Each port's buffer sits in its edge strip at the height of its pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $port_master} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] == [$die xMin]} {
        set x [expr {$west_edge / 2}]
    } else {
        set x [expr {($east_edge + [$die xMax]) / 2}]
    }
    $buffer setLocation [expr {$x - [$port_master getWidth] / 2}] [expr {$y - [$port_master getHeight] / 2}]
    $buffer setPlacementStatus FIRM
}

# Spine stations
# Every other station is packed into a box of its own in the spine before
# global placement, so that its logic is placed around it. A column's return
# station stands between its two partitions' brd_data pins, the first
# broadcast station midway to the centre, the rest at the centre, and the
# result and ring outputs at the east end.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

proc pack {insts x_low x_high} {
    global spine_middle row_dbu site_width
    set site_dbu [ord::microns_to_dbu $site_width]
    set pitch [expr {[[[lindex $insts 0] getMaster] getWidth] + $site_dbu}]
    set x_low [expr {int(ceil($x_low / $site_dbu)) * $site_dbu}]
    set columns [expr {int(($x_high - $x_low) / $pitch)}]
    set rows [expr {([llength $insts] + $columns - 1) / $columns}]
    set y_low [expr {($spine_middle - $rows * $row_dbu / 2) / $row_dbu * $row_dbu}]
    set i 0
    foreach inst $insts {
        $inst setLocation [expr {$x_low + ($i % $columns) * $pitch}] [expr {$y_low + ($i / $columns) * $row_dbu}]
        $inst setPlacementStatus FIRM
        incr i
    }
}

# Centre of a partition's brd_data pins
proc return_pins_x {name} {
    global block
    set xs {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {[string match {brd_data\[*\]} [[$iterm getMTerm] getName]]} {
            lappend xs [lindex [$iterm getAvgXY] 1]
        }
    }
    return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

for {set column 0} {$column < 4} {incr column} {
    set x [return_pins_x u_part$column]
    pack [station_registers $block u_ret_col$column] [expr {$x - 12 * $um}] [expr {$x + 12 * $um}]
}

set broadcast_x [expr {([lindex [box_of u_part0] 2] + [lindex [box_of u_part1] 0]) / 2}]
pack [station_registers $block u_bcast0] [expr {$broadcast_x - 12 * $um}] [expr {$broadcast_x + 12 * $um}]

set centre_stations {}
foreach station {u_bcast1 u_req_station0 u_req_station1 u_ret_centre u_credit_station u_done_station} {
    lappend centre_stations {*}[station_registers $block $station]
}
pack $centre_stations [expr {$centre_x - 30 * $um}] [expr {$centre_x + 30 * $um}]

set east_stations [concat [station_registers $block u_result] [station_registers $block u_ring_out_station]]
pack $east_stations [expr {$east_edge - 30 * $um}] $east_edge

# Global placement
# The scan chains are stitched by location after a first placement by wire
# length alone. Stitched after the timing-driven placement instead, the
# netlist crashed repair_design (signal 11 in RepairDesign::repairDriver), so
# the timing-driven placement runs on the stitched netlist.
global_placement -density 0.6 -pad_left 1 -pad_right 1
source flow/lovage_dpe/scan.tcl
global_placement -skip_initial_place -timing_driven -density 0.6 -pad_left 1 -pad_right 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Spine units
# The reset synchronizers, ring node, register file and distributor belong
# at the west end, the engine at the centre and the result stage at the east
# end. Held there by regions, global placement stalled or diverged, and
# pulling their registers in afterwards cost 550 ps on the engine, so they
# are left where their pins and stations draw them. Their spread goes to a
# report of its own.
set units {
    west {^(?:u_rst_\w+_sync|u_ring_node|u_top_regs|u_distributor)\.}
    engine {^(?:u_engine\.|req_valid|req_addr|req_sel|engine_out_data)}
    result {^u_result\.}
}
set out [open $report_dir/3_place_units.rpt w]
puts $out [format "%-8s %9s %8s %8s %8s" unit registers "x p5" "x p50" "x p95"]
foreach {unit pattern} $units {
    set xs {}
    foreach inst [registers $block $pattern] {
        lappend xs [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    }
    set xs [lsort -real $xs]
    set count [llength $xs]
    puts $out [format "%-8s %9d %8.1f %8.1f %8.1f" $unit $count \
        [lindex $xs [expr {$count / 20}]] [lindex $xs [expr {$count / 2}]] [lindex $xs [expr {$count * 19 / 20}]]]
}
close $out

# Slew, capacitance and fanout
# scan_en is freed here, so that its fanout is buffered and shift paths are
# repaired along with the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

detailed_placement
global_connect
check_placement -verbose
check_supplies
estimate_parasitics -placement

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
report_stage 3_place
save_stage 3_place
