# Rails on M1 and M2 under M5 straps, which are the partition's supply pins
source flow/lib/pdn.tcl

define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps are centred on M5 tracks, one VDD and one VSS every 112 tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.344
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' M4 supply bars are reached from the straps that cross them.
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
