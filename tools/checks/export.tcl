# Netlist and estimated parasitics of a placed database (EXPORT_DB, EXPORT_OUT)

source flow/lib/platform.tcl
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt SS] {
        read_liberty $lib
    }
}
foreach {lef lib} [macro_views {fakeram_256x128 fakeram7_128x64}] {
    read_liberty $lib
}
read_db $::env(EXPORT_DB)

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EXPORT_OUT).v

source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EXPORT_OUT).spef
