source flow/lib/open.tcl
source flow/lib/floorplan.tcl

read_verilog $build_dir/1_synth.v
link_design $design
report_cell_kinds $report_dir/1_synth_kinds.rpt

# Outline from the synthesized area
set utilization 0.54
lassign [design_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
odb::dbDoubleProperty_create [ord::get_db_block] synth_cell_area $cell_area

# Eight partitions in two rows of four, 12 um channels, 8 um edge strips and a
# 40 um spine make a 2:1 die when the width is the height plus 7 um. The core
# keeps the same relation inside a margin of one row pair all round, which
# keeps the rails inside the die and the rail order under a mirror.
set width_excess 7.0
set row_pair [expr {2 * $row_height}]
set margin $row_pair
set core_height [expr {(-$width_excess + sqrt($width_excess ** 2 + 4 * $core_area)) / 2}]
set core_height [on_grid [snap_up $core_height $row_pair]]
set core_width [on_grid [snap_up [expr {$core_height + $width_excess}] $site_width]]
set width [on_grid [expr {$core_width + 2 * $margin}]]
set height [on_grid [expr {$core_height + 2 * $margin}]]

set sizing [open $report_dir/2_floorplan_size.rpt w]
puts $sizing [format "cell area        %10.1f um2" $cell_area]
puts $sizing [format "macro area       %10.1f um2" $macro_area]
puts $sizing [format "core at %.0f%%    %10.1f um2" [expr {$utilization * 100}] $core_area]
puts $sizing [format "core             %8.3f x %.3f um" $core_width $core_height]
puts $sizing [format "die              %8.3f x %.3f um" $width $height]
puts $sizing [format "utilization      %10.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $sizing

initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Banks along the far edge
# Each trip's pair faces a shared lane, the low half mirrored so that both pin
# edges look into the lane. The two pairs stand back to back from the west edge.
# Each lane carries the 534 signal nets of its pair down to the logic, and
# only M3 and M5 run that way there (about 46 tracks a micron, less the
# straps), because the SRAMs block M1 to M4 and no route can cross them. At
# 12 um the lanes overflowed in global routing, and 20 um keeps them near 60%.
# place_macro keeps the SRAMs' M4 pins on track by putting y on the 0.048 um
# pitch, so each macro stands as close under the core's top edge as that allows.
set lane 20.0
set bank_width 16.72
set bank_height 84.0
set track 0.048
set core_top [expr {$height - $margin}]
set bank_y [on_grid [snap_down [expr {$core_top - $bank_height}] $track]]
set x $margin
foreach trip {t1 t2} {
    place_macro -macro_name [find_macro u_bank_${trip}_lo] -location [list $x $bank_y] -orientation MY
    set x [on_grid [snap_up [expr {$x + $bank_width + $lane}] $site_width]]
    place_macro -macro_name [find_macro u_bank_${trip}_hi] -location [list $x $bank_y] -orientation R0
    set x [on_grid [snap_up [expr {$x + $bank_width}] $site_width]]
}

# Dwell store in the north-east corner, pins facing the banks
set dwell_width 16.72
set dwell_height 21.6
place_macro -macro_name [find_macro u_dwell] \
    -location [list [on_grid [expr {$width - $margin - $dwell_width}]] [on_grid [snap_down [expr {$core_top - $dwell_height}] $track]]] \
    -orientation R0

# Rows, taps and keep-outs
# Rows within 2 um of a macro are cut, and every row end gets a tap, so the
# short rows in the lanes are tapped from both ends.
set macro_halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# The lanes are kept free of logic during global placement, to leave room for
# the five hold buffers that each SRAM input needs once the tree is built.
foreach trip {t1 t2} {
    set low [[ord::get_db_block] findInst [find_macro u_bank_${trip}_lo]]
    set high [[ord::get_db_block] findInst [find_macro u_bank_${trip}_hi]]
    set left [expr {[[$low getBBox] xMax] + [ord::microns_to_dbu $macro_halo]}]
    set right [expr {[[$high getBBox] xMin] - [ord::microns_to_dbu $macro_halo]}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] $left [[$low getBBox] yMin] $right [[$low getBBox] yMax]]
    $blockage setSoft
}

source flow/dpe_part/pdn.tcl
source flow/dpe_part/pins.tcl
source flow/lib/scan_swap.tcl

save_stage 2_floorplan
