source flow/lib/open.tcl
source flow/lib/checks.tcl

load_stage 3_place
source flow/dpe_part/timing.tcl
estimate_parasitics -placement

# SRAM clock pins off the net
# The tree builder gives macros a tree of their own, balanced only coarsely
# against the registers. The pins are taken off for the build, and each SRAM
# is then hung on the register tree.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is clocked from [[$pin getNet] getName]"
    }
    lappend sram_pins $pin
    $pin disconnect
}

# Clock trees
set buffers {}
foreach drive {4 8 12f} {
    lappend buffers BUFx${drive}_ASAP7_75t_$first_vt_tag
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$first_vt_tag -buf_list $buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# SRAMs on the register tree
# The SRAM clock pins sit at the far end of the lanes, 85 um beyond the last
# flops, so no leaf of the tree is near them. Each SRAM gets a buffered branch
# of its own from the root of clk, along the south edge of the SRAMs and up its
# lane. It delivers the clock a little ahead of the flops. That keeps hold
# repair on the SRAM inputs short and costs only setup that those paths have.
set root_net [[$block findBTerm clk] getNet]
set root_buffer ""
foreach iterm [$root_net getITerms] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq ""} {
    error "cts: no root buffer on clk"
}
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$first_vt_tag]
set stage_length [ord::microns_to_dbu 60.0]
set lane_offset [ord::microns_to_dbu 3.0]
set index 0
foreach pin $sram_pins {
    set macro_box [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set target_x [expr {[$pin_box xMin] == [$macro_box xMin] ? [$pin_box xMin] - $lane_offset : [$pin_box xMax] + $lane_offset}]
    set target_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 1.0]}]
    lassign [$root_buffer getLocation] start_x start_y

    # Buffers evenly along the path east or west, then north up the lane, the
    # first beside the root buffer and the last at the SRAM
    set run_x [expr {abs($target_x - $start_x)}]
    set run_y [expr {abs($target_y - $start_y)}]
    set stages [expr {int(ceil(double($run_x + $run_y) / $stage_length)) + 1}]
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {($run_x + $run_y) * ($stage - 1) / ($stages - 1)}]
        if {$along <= $run_x} {
            set x [expr {$start_x + ($target_x > $start_x ? $along : -$along)}]
            set y $start_y
        } else {
            set x $target_x
            set y [expr {$start_y + ($along - $run_x)}]
        }
        set buffer [odb::dbInst_create $block $branch_master sram_clock_buffer_${index}_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block sram_clock_${index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $pin connect $net
    puts "cts: [[$pin getInst] getName] clocked through $stages buffers from the root"
    incr index
}
global_connect
detailed_placement

# Constraints again, now against the built tree
set ::clock_tree_built 1
source flow/dpe_part/timing.tcl
estimate_parasitics -placement
report_clock_skew -setup -scenes $setup_corner > $report_dir/4_cts_skew.rpt
report_clock_skew -hold -scenes $hold_corner >> $report_dir/4_cts_skew.rpt
report_cts -out_file $report_dir/4_cts_tree.rpt
file delete $report_dir/4_cts_sram_clock.rpt
foreach pin $sram_pins {
    set name [[$pin getInst] getName]/wd_in[0]
    report_checks -path_delay min -scenes $hold_corner -through [get_pins $name] -format full_clock_expanded >> $report_dir/4_cts_sram_clock.rpt
}

# Setup, then hold
# SRAM inputs need 50 ps of hold, about five buffers each at FF if the SRAMs
# were clocked with the flops, and the lanes beside the banks were kept free
# for them. Both margins cover the difference between these estimates and
# extracted parasitics.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 15

detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement

report_stage 4_cts
save_stage 4_cts
