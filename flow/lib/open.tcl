# OpenROAD session with the kit at both corners

source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

# Corners
source $platform_dir/liberty_suppressions.tcl
# A session that writes one corner's timing view loads that corner alone
# (VIEW_CORNER slow, typical or fast), because with several loaded every view
# gets the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set session_corners [list $::env(VIEW_CORNER) [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]]
} else {
    set session_corners [list $setup_corner SS $hold_corner FF]
}
define_corners {*}[dict keys $session_corners]
foreach {corner kit_corner} $session_corners {
    foreach vt [concat $first_vt $repair_vts] {
        foreach lib [cell_libs $vt $kit_corner] {
            read_liberty -corner $corner $lib
        }
    }
    foreach {lef lib} [macro_views $macro_names] {
        read_liberty -corner $corner $lib
    }
}

# Physical views
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach {lef lib} [macro_views $macro_names] {
    read_lef $lef
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# OpenSTA only warns when a get_ports, get_pins or get_cells finds nothing, and
# the constraint is then lost. Such warnings stop the flow here instead.
# A level whose port budgets come from its context at the top
# (constraints/DESIGN.budgets.tcl, written by tools/port_budgets.tcl) reads
# them after its functional constraints, as sign-off does.
proc read_constraints {mode {file ""}} {
    global design
    if {$file eq ""} {
        set file constraints/$design.$mode.sdc
    }
    set files [list $file]
    if {$mode eq "func" && [file exists constraints/$design.budgets.tcl]} {
        lappend files constraints/$design.budgets.tcl
    }
    foreach file $files {
        utl::teeStringBegin
        set failed [catch {read_sdc $file} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            error $message
        }
        set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects).*$} $log]
        if {[llength $unmatched]} {
            error "read_constraints: $file names objects that do not exist\n[join $unmatched \n]"
        }
    }
}
