# Scan flops in place of plain ones

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SI is tied low until the chains are stitched after placement. The tie net is
# split into one cell a flop below, and the stitching must remove those cells.
set tie_master [[ord::get_db] findMaster [lindex $tie_lo 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm [lindex $tie_lo 1]] connect $tie_net

# Same drive and Vt, SE on scan_en
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan_swap: $swapped flops"

global_connect
repair_tie_fanout [join $tie_lo /]
