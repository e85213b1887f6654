# Bus stations by RTL instance
# Flattening names each register after the net that it drives, so a station
# is found by its output bus and bit range. Names are matched without the
# netlist's escapes.

set stations {
    u_pt_south0 {{^pt_first\[(\d+)\]} 0 259}
    u_pt_north0 {{^pt_first\[(\d+)\]} 260 519}
    u_pt_south1 {{^pt_second\[(\d+)\]} 0 259}
    u_pt_north1 {{^pt_second\[(\d+)\]} 260 519}
    u_pt_south2 {{^pt_out\[(\d+)\]} 0 259}
    u_pt_north2 {{^pt_out\[(\d+)\]} 260 519}
    u_bcast0 {{^bcast_mid_(?:data|skip|valid)\M} 0 80}
    u_bcast1 {{^bcast_(?:data|skip|valid)\M} 0 80}
    u_req_station0 {{^req_mid_(?:addr|sel|valid)\M} 0 17}
    u_req_station1 {{^part_req_(?:addr|sel|valid)\M} 0 17}
    u_ret_col0 {{^column_rd_data\[(\d+)\]} 0 127}
    u_ret_col1 {{^column_rd_data\[(\d+)\]} 128 255}
    u_ret_col2 {{^column_rd_data\[(\d+)\]} 256 383}
    u_ret_col3 {{^column_rd_data\[(\d+)\]} 384 511}
    u_ret_centre {{^engine_rd_data\[(\d+)\]} 0 127}
    u_credit_station {{^credit_return\M} 0 7}
    u_done_station {{^engine_done\M} 0 7}
    u_ring_out_station {{^ring_out_(?:data|valid)\M} 0 8}
    u_result {{^res_(?:data|valid)\M} 0 128}
}

# Registers whose names match, with the bit in the first group (if any)
# between low and high
proc registers {block pattern {low 0} {high 1000000}} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} continue
        if {$index ne "" && ($index < $low || $index > $high)} continue
        lappend found $inst
    }
    return $found
}

# The registers of one station, which must number one for each bit
proc station_registers {block name} {
    global stations
    lassign [dict get $stations $name] pattern low high
    set found [registers $block $pattern $low $high]
    if {[llength $found] != $high - $low + 1} {
        error "$name: [llength $found] registers, not [expr {$high - $low + 1}]"
    }
    return $found
}
