# Partition abstract and timing views for the top
# With PART_FINAL set, the routed partition's own views are taken from that
# folder. Otherwise stand-ins are written: with PART_DB, the abstract comes
# from the partition's floorplan database, and without it a planned outline of
# PART_SIZE um is laid out with the partition's own straps and pin script, so
# that the pin order is the real one.

source flow/lib/platform.tcl
set out_dir $::env(BUILD_DIR)/part
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Routed partition
# Each view is read once here, so a broken one stops the top before its
# floorplan.
if {[info exists ::env(PART_FINAL)] && $::env(PART_FINAL) ne ""} {
    set views {dpe_part.lef dpe_part_slow.lib dpe_part_typical.lib dpe_part_fast.lib}
    foreach view $views {
        file copy -force $::env(PART_FINAL)/$view $out_dir/$view
    }
    read_lef $out_dir/dpe_part.lef
    foreach corner {slow typical fast} {
        read_liberty $out_dir/dpe_part_$corner.lib
    }
    set master [[ord::get_db] findMaster dpe_part]
    if {$master eq "NULL" || ![$master isBlock]} {
        error "part_views: $::env(PART_FINAL)/dpe_part.lef holds no block dpe_part"
    }
    puts "part_views: routed views from $::env(PART_FINAL)"
    exit
}

if {[info exists ::env(PART_DB)] && $::env(PART_DB) ne ""} {
    read_db $::env(PART_DB)
} else {
    source flow/dpe_part/setup.tcl
    foreach name $macro_names {
        read_lef $platform_dir/lef/$name.lef
    }
    read_verilog $::env(PART_PORTS)
    link_design dpe_part
    lassign $::env(PART_SIZE) width height
    initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
    source $platform_dir/openRoad/make_tracks.tcl
    source flow/dpe_part/pdn.tcl
    source flow/dpe_part/pins.tcl
}
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $out_dir/dpe_part.lef

# Timing views from the partition's port budgets
# Every partition port is registered inside, so each input is a setup check
# and each output a launch from its clock pin. A core port keeps 40% of the
# period inside, less the uncertainty. Ring ports hop from partition to
# partition with no station between, where two 6 ns shares can't both hold,
# so they take the figures of a registered port instead. Scan inputs get no
# check, as scan_en holds them off in the functional views. These stand
# until the partition's characterized views exist.
# The budgets count from the partition's own registers. Their clock comes
# later than the pin by the tree figure, an estimate of the partition's
# insertion delay, so it is taken off each setup and added to each launch
# and hold, as a characterized view would have it.
set corners {
    slow {voltage 0.63 temperature 100 hold 0 transition 40
        clk {setup 346 launch 346 tree 200} ring_clk {setup 150 launch 350 tree 60}}
    typical {voltage 0.70 temperature 25 hold 0 transition 30
        clk {setup 240 launch 200 tree 140} ring_clk {setup 100 launch 220 tree 40}}
    fast {voltage 0.77 temperature 0 hold 0 transition 20
        clk {setup 173 launch 120 tree 100} ring_clk {setup 60 launch 120 tree 30}}
}

set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    dict set ports $name direction [string tolower [$bterm getIoType]]
    dict set ports $name width [expr {max($index + 1, [dict exists $ports $name width] ? [dict get $ports $name width] : 0)}]
    dict set ports $name bus [expr {$index >= 0}]
}

# Clock of one port bit: chain 8 of the scan ports shifts on ring_clk
proc clock_of {name bit} {
    if {[string match ring_* $name] || ($name in {scan_in scan_out} && $bit == 8)} {
        return ring_clk
    }
    return clk
}

proc scalar {group value} {
    return "$group (scalar) { values (\"$value\") ; }"
}

proc timing_groups {out clock direction figures} {
    set clock_figures [dict get $figures $clock]
    set tree [dict get $clock_figures tree]
    if {$direction eq "input"} {
        set setup [expr {[dict get $clock_figures setup] - $tree}]
        set hold [expr {[dict get $figures hold] + $tree}]
        foreach {type value} [list setup_rising $setup hold_rising $hold] {
            puts $out "      timing () \{"
            puts $out "        related_pin : \"$clock\" ;"
            puts $out "        timing_type : $type ;"
            puts $out "        [scalar rise_constraint $value]"
            puts $out "        [scalar fall_constraint $value]"
            puts $out "      \}"
        }
    } else {
        puts $out "      timing () \{"
        puts $out "        related_pin : \"$clock\" ;"
        puts $out "        timing_type : rising_edge ;"
        foreach group {cell_rise cell_fall} {
            puts $out "        [scalar $group [expr {[dict get $clock_figures launch] + $tree}]]"
        }
        foreach group {rise_transition fall_transition} {
            puts $out "        [scalar $group [dict get $figures transition]]"
        }
        puts $out "      \}"
    }
}

set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
foreach {corner figures} $corners {
    set out [open $out_dir/dpe_part_$corner.lib w]
    puts $out "library (dpe_part_$corner) \{"
    puts $out "  delay_model : table_lookup ;"
    puts $out "  time_unit : \"1ps\" ;"
    puts $out "  voltage_unit : \"1V\" ;"
    puts $out "  current_unit : \"1mA\" ;"
    puts $out "  pulling_resistance_unit : \"1kohm\" ;"
    puts $out "  leakage_power_unit : \"1nW\" ;"
    puts $out "  capacitive_load_unit (1, ff) ;"
    puts $out "  nom_process : 1 ;"
    puts $out "  nom_voltage : [dict get $figures voltage] ;"
    puts $out "  nom_temperature : [dict get $figures temperature] ;"
    foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50 output_threshold_pct_rise 50
                         output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                         slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90} {
        puts $out "  $key : $value ;"
    }
    dict for {name port} $ports {
        if {[dict get $port bus]} {
            set width [dict get $port width]
            puts $out "  type (${name}_bus) \{"
            puts $out "    base_type : array ;"
            puts $out "    data_type : bit ;"
            puts $out "    bit_width : $width ;"
            puts $out "    bit_from : [expr {$width - 1}] ;"
            puts $out "    bit_to : 0 ;"
            puts $out "    downto : true ;"
            puts $out "  \}"
        }
    }
    puts $out "  cell (dpe_part) \{"
    puts $out "    area : [format %.3f $area] ;"
    puts $out "    dont_touch : true ;"
    puts $out "    dont_use : true ;"
    dict for {name port} $ports {
        set direction [dict get $port direction]
        if {[dict get $port bus]} {
            puts $out "    bus ($name) \{"
            puts $out "      bus_type : ${name}_bus ;"
        } else {
            puts $out "    pin ($name) \{"
        }
        puts $out "      direction : $direction ;"
        if {$name in {clk ring_clk}} {
            puts $out "      clock : true ;"
            puts $out "      capacitance : 2.0 ;"
            set tree [dict get $figures $name tree]
            foreach type {min_clock_tree_path max_clock_tree_path} {
                puts $out "      timing () \{"
                puts $out "        timing_sense : positive_unate ;"
                puts $out "        timing_type : $type ;"
                puts $out "        [scalar cell_rise $tree]"
                puts $out "        [scalar cell_fall $tree]"
                puts $out "      \}"
            }
        } elseif {$name eq "scan_in"} {
            puts $out "      capacitance : 0.6 ;"
        } elseif {$name eq "scan_out"} {
            for {set bit 0} {$bit < [dict get $port width]} {incr bit} {
                puts $out "      pin (${name}\[$bit\]) \{"
                timing_groups $out [clock_of $name $bit] $direction $figures
                puts $out "      \}"
            }
        } else {
            if {$direction eq "input"} {
                puts $out "      capacitance : 0.6 ;"
            }
            timing_groups $out [clock_of $name 0] $direction $figures
        }
        puts $out "    \}"
    }
    puts $out "  \}"
    puts $out "\}"
    close $out
}
