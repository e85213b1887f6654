source flow/lovage_dpe/open.tcl
source flow/lib/floorplan.tcl

read_verilog $build_dir/1_synth.v
link_design $design
report_cell_kinds $report_dir/1_synth_kinds.rpt

# Outline
# The partition's own abstract sets the columns. Column origins sit on the
# M5 track pitch, so every copy's pins land on top-level tracks. The spine
# takes what a 2:1 die leaves between the rows, rounded up to a row pair so
# that the edge strips keep their width.
set part_master [[ord::get_db] findMaster $hardened]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set column_grid 0.048
set row_pair [expr {2 * $row_height}]

set column_pitch [expr {floor(($part_width + $channel_um) / $column_grid + 1e-9) * $column_grid}]
set channel [expr {$column_pitch - $part_width}]
set ideal_width [expr {2 * $edge_strip_um + 3 * $column_pitch + $part_width}]
set spine [expr {ceil(($ideal_width / $aspect_ratio - 2 * $part_height) / $row_pair - 1e-9) * $row_pair}]
set die_height [expr {2 * $part_height + $spine}]
set die_width [expr {$aspect_ratio * $die_height}]
set west_strip [expr {floor(($die_width - 3 * $column_pitch - $part_width) / 2 / $column_grid + 1e-9) * $column_grid}]
set east_strip [expr {$die_width - $west_strip - 3 * $column_pitch - $part_width}]

# The spine must hold the top logic at no more than 60%, and carry the nets
# that cross it just west of the centre: 256 return bits, 162 broadcast,
# 176 engine settings and about 80 others. At half the M4 and M6 tracks
# (36.5 a micron) those 670 nets need 37 um.
lassign [design_areas] cell_area macro_area
set spine_for_area [expr {$cell_area / 0.6 / ($die_width - $west_strip - $east_strip)}]
set spine_for_routing 37.0
if {$spine < max($spine_for_area, $spine_for_routing)} {
    error "floorplan: a [format %.2f $spine] um spine is below the [format %.2f [expr {max($spine_for_area, $spine_for_routing)}]] um it needs"
}

set sizing [open $report_dir/2_floorplan_size.rpt w]
puts $sizing [format "partition          %8.3f x %.3f um" $part_width $part_height]
puts $sizing [format "column pitch       %8.3f um (channel %.3f um)" $column_pitch $channel]
puts $sizing [format "edge strips        %8.3f and %.3f um" $west_strip $east_strip]
puts $sizing [format "spine              %8.3f um (area needs %.2f, routing %.2f)" $spine $spine_for_area $spine_for_routing]
puts $sizing [format "die                %8.3f x %.3f um" $die_width $die_height]
puts $sizing [format "top cell area      %8.1f um2" $cell_area]
close $sizing

# Rows stop one row pair short of the bottom and top edges, where their
# rails could take no vias to the straps.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_pair $die_width [expr {$die_height - $row_pair}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
# Both rows face the spine with their pin edge: the north row as drawn, the
# south row mirrored about the x axis. They reach the die edges, outside the
# rows, so they are placed in the database rather than by place_macro.
set block [ord::get_db_block]
set north_y [expr {$part_height + $spine}]
for {set column 0} {$column < 4} {incr column} {
    set x [ord::microns_to_dbu [expr {$west_strip + $column * $column_pitch}]]
    foreach {name y orient} [list u_part$column [ord::microns_to_dbu $north_y] R0 u_part[expr {$column + 4}] 0 MX] {
        set inst [$block findInst [find_macro $name]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

# Rows, taps and keep-outs
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $partition_halo_um \
    -halo_width_y $partition_halo_um

source flow/lovage_dpe/pdn.tcl
source flow/lovage_dpe/pins.tcl

# Scan flops
# The two stages of each reset synchronizer stay off the chains, so they go
# back to plain flops after the shared swap. The registered reset behind
# them is scanned, which lets capture drive the resets.
source flow/lib/scan_swap.tcl
foreach inst [$block getInsts] {
    if {![regexp {^u_rst_\w+_sync\.} [$inst getName]]} continue
    if {![regexp {^SDFH(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQN${drive}_ASAP7_75t_$vt] $name.plain]
    foreach pin {CLK D QN} {
        [$plain findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    $plain rename $name
}
global_connect

save_stage 2_floorplan
