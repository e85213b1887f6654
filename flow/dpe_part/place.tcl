source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl

load_stage 2_floorplan
check_macros
source flow/dpe_part/timing.tcl

# Every endpoint constrained before anything is placed
set setup_report $report_dir/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report]} {
    error "place: the constraints leave problems, listed in $setup_report"
}

# First placement by wire length
# Scan chains are stitched on this placement. Stitching after the
# timing-driven placement crashed repair_design (signal 11 in
# RepairDesign::repairDriver), so that placement runs on the stitched netlist.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$first_vt_tag
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Bank interface at the lane mouths
# The bank SRAMs block M1 to M4 and their lanes are open only to the south,
# but the placer sees no wall. It put the cells that drive and read the bank
# pins east of the banks, and global routing then overflowed where their nets
# crossed the SRAMs. These cells are set in a block under the mouth of their
# lane and held there through the timing-driven placement, so that only the
# SRAM nets themselves run up the lane.
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 1.35]
set row_pitch [ord::microns_to_dbu [expr {2 * $row_height}]]
set mouth_clearance [ord::microns_to_dbu 2.5]
set held {}
foreach trip {t1 t2} {
    set low [$block findInst [find_macro u_bank_${trip}_lo]]
    set high [$block findInst [find_macro u_bank_${trip}_hi]]
    set left [expr {[[$low getBBox] xMax] + $mouth_clearance}]
    set right [expr {[[$high getBBox] xMin] - $mouth_clearance}]
    set top [expr {[[$low getBBox] yMin] - $mouth_clearance}]
    set columns [expr {max(1, ($right - $left) / $column_width)}]
    set index 0
    foreach macro [list $low $high] {
        foreach pin [$macro getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq "clk"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $macro || $inst in $held || [$inst isFixed]} continue
                set x [expr {$left + ($index % $columns) * $column_width}]
                set y [expr {$top - ($index / $columns + 1) * $row_pitch}]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend held $inst
                incr index
            }
        }
    }
}
puts "place: [llength $held] bank interface cells held under the lanes"

# Scan chains
# Eight chains in clk and one in ring_clk, numbered as the scan ports.
set scan_chains {clk 8 ring_clk 1}
set scan_port_buffer BUFx2_ASAP7_75t_$first_vt_tag
set scan_band_um 5.0
source flow/lib/scan_stitch.tcl

# Global placement
global_placement -skip_initial_place -timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach inst $held {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Setup
# SLVT is allowed from the first pass. A pass without it first upsized the
# multiplier paths so far that the Vt swap could no longer close them (-63 ps
# left, one swap), where one pass closed them with 1% of the cells in SLVT.
# The margin is kept for the clock tree and the routed parasitics.
repair_timing -setup -setup_margin 20

detailed_placement
check_placement
optimize_mirroring
global_connect
check_supplies
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
