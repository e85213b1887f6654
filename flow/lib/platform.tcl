# ASAP7 views, read in place from the installed platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Liberty of one Vt at one corner (SS, TT or FF)
proc cell_libs {vt corner} {
    global lib_dir
    set tag [string map {VT ""} $vt]
    set libs {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $libs
}

proc macro_views {names} {
    global platform_dir lib_dir
    set views {}
    foreach name $names {
        lappend views $platform_dir/lef/$name.lef $lib_dir/$name.lib
    }
    return $views
}
