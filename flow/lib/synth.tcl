yosys -import
source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out_dir $::env(BUILD_DIR)

# Macros and instantiated cells as black boxes
foreach {lef lib} [macro_views $macro_names] {
    read_liberty -lib $lib
}
foreach lib [cell_libs $first_vt SS] {
    read_liberty -lib $lib
}
foreach vt $repair_vts {
    read_liberty -lib [lindex [cell_libs $vt SS] end]
}

foreach file $rtl_files {
    read_verilog -defer $file
}
hierarchy -check -top $design

# Generic synthesis, flattened
# Carries use a Kogge-Stone tree and multipliers Booth encoding. The default
# ripple carry left a 42-bit accumulation at 1.7 ns after placement.
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Flip-flops and logic on the first Vt
set map_libs [cell_libs $first_vt SS]
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $map_libs end] {*}$dont_use_args
opt

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_[string map {VT {}} $first_vt]"
puts $constr "set_load 3.898"
close $constr

set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $clock_period_ps -constr $constr_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Constants from tie cells
hilomap -singleton -locell {*}$tie_lo -hicell {*}$tie_hi
splitnets
opt_clean -purge

# Reports
set stat_args $liberty_args
lappend stat_args -liberty [lindex [cell_libs RVT SS] end]
foreach {lef lib} [macro_views $macro_names] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
