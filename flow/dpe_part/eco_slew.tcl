source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/reroute.tcl

load_stage 5_eco
read_spef $build_dir/5_eco.spef
set ::clock_tree_built 1
source flow/dpe_part/timing.tcl
set_thread_count 8
report_stage 5_eco_slew_before

# Cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew on the ECO's own parasitics
# The first ECO round's detailed route took a few rerouted nets far round
# (147 um of wire for a 57 um span), and two of them came out over the
# 320 ps transition limit at SS (346 and 324 ps on the first final database
# of part-signoff-2). repair_design cannot serve here: it ignores the
# extracted parasitics that read_spef gives and falls back to wire-load
# models (EST-0027), and in part-signoff-2 it buffered 28 other nets and
# neither of these. So every input pin over 290 ps on the extracted
# parasitics gets a buffer of its own, midway between its driver and
# itself, and the nets on it are routed again.
set slew_limit_ps 290
set_max_transition $slew_limit_ps [current_design]
set check [file join $report_dir 5_eco_slew_pins.rpt]
report_check_types -max_slew -violators > $check
set handle [open $check]
set slow_pins {}
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend slow_pins $pin
    }
}
close $handle
set slow_pins [lsort -unique $slow_pins]
global_route -start_incremental
set buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set index 0
foreach name $slow_pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        puts "eco_slew: $name is over $slew_limit_ps ps; it drives its net, whose over-limit loads are buffered"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "NULL"} {
        error "eco_slew: the net of $name has no driving cell"
    }
    lassign [$iterm getAvgXY] - load_x load_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set x [ord::dbu_to_microns [expr {($load_x + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($load_y + $driver_y) / 2}]]
    insert_buffer -load_pins $pin -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name eco_slew_buf$index -net_name eco_slew_net$index
    incr index
}
puts "eco_slew: [llength $slow_pins] input pins over $slew_limit_ps ps on the extracted parasitics, each buffered, listed in $check"

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco_slew: $changed_cells cells new, resized or moved; wires of $rerouted nets removed"
global_connect
global_route -end_incremental
remove_routed_wires $block {}

detailed_route -output_drc $report_dir/5_eco_slew_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers} {
    save_stage 5_eco_slew_failed
    error "eco_slew: $markers DRC markers left after detailed routing, listed in $report_dir/5_eco_slew_drc.rpt"
}
if {![design_is_routed]} {
    save_stage 5_eco_slew_failed
    error "eco_slew: some nets are not routed"
}
save_stage 5_eco_slew
