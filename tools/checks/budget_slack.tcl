# Slack of the routed partition's port paths at a set of derived port budgets
#
#   env BUDGET_FILE=FILE CHECK_CORNER=ss|ff CHECK_OUT=DIR \
#       sta -no_init -no_splash -threads 2 -exit tools/checks/budget_slack.tcl
#
# BUDGET_FILE is a budget file that tools/port_budgets.tcl wrote. The
# partition's functional constraints are read, then that file in place of
# constraints/dpe_part.budgets.tcl; the worst setup and hold slack of each
# port's paths are written to
# CHECK_OUT/budget_slack.CORNER.txt, one line each: check, port, slack in ps.
# It fails when a port has no path, and exits 1 when any slack is negative.

source flow/lib/platform.tcl
set budget_file $::env(BUDGET_FILE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt [string toupper $corner]] {
        read_liberty $lib
    }
}
foreach {lef lib} [macro_views {fakeram_256x128 fakeram7_128x64}] {
    read_liberty $lib
}
read_verilog build/dpe_part/6_final.v
link_design dpe_part
read_spef build/dpe_part/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/dpe_part.func.sdc
read_sdc $budget_file

set out [open $out_dir/budget_slack.$corner.txt w]
set failing 0
set missing {}
foreach {path_delay check} {max setup min hold} {
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk scan_en}} continue
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1]
        }
        if {![llength $paths]} {
            lappend missing "$check $name"
            continue
        }
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
        if {$slack < 0} {
            incr failing
        }
        puts $out [format "%s %s %.1f" $check $name $slack]
    }
}
close $out
if {[llength $missing]} {
    puts "budget slack $corner: FAIL, no path for [llength $missing] port checks: [lrange $missing 0 4]"
    exit 1
}
puts "budget slack $corner: $failing port checks with negative slack, listed in $out_dir/budget_slack.$corner.txt"
exit [expr {$failing ? 1 : 0}]
