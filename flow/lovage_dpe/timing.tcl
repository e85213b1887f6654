# Constraints and parasitics for the stages after placement

read_constraints func

# scan_en stays free, as in placement, so shift paths get hold repair. Sign-off
# holds it constant in each mode.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, an M2 figure. The trees run
# on M5 and above, so they are estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $dont_use
