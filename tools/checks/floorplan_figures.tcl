# Outline figures of one database (FIGURES_DB), one "name value" a line

proc um {value} {
    return [ord::dbu_to_microns $value]
}

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "die_width_um [um [$die dx]]"
puts "die_height_um [um [$die dy]]"
puts "core_area_um2 [expr {[um [$core dx]] * [um [$core dy]]}]"

# Starting utilization, recorded by the partition's floorplan
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area ne "NULL"} {
    puts "synth_cell_area_um2 [$synth_area getValue]"
}

# Macros, and the partitions' places at the top
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "dpe_part"} {
        set box [$inst getBBox]
        puts "partition [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
puts "macro_area_um2 $macro_area"
