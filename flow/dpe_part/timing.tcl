# Constraints and parasitics for the stages after the floorplan

read_constraints func

# scan_en is left free here, so that its net is buffered like any other and
# shift paths get hold repair. Sign-off holds it constant in each mode, so its
# own setup at the core clock is no target.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, an M2 figure. The tree is
# routed on M4 and M5, so it is estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $dont_use
