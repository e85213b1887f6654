# Power grid: M8 and M9 mesh over the die, dropping to the partitions' M5
# pins and to the top's own rails in the spine, channels and edge strips
source flow/lib/pdn.tcl

define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.296

# Mesh straps are 10 um apart, VDD centred on 5 + 10k and VSS on 10k, so
# that every bump site (VDD at 25 + 50i, VSS at 50i) lands on its own strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0 -starts_with POWER

# Vias above M5 get a wider cut pitch than pdngen's default, which breaks
# the deck's V6 spacing and leaves V8 arrays that the GDS check refuses.
set stack_cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Partitions: their M5 supply pins take stacks from the M8 straps above
define_pdn_grid -name partitions -macro -cells $hardened -voltage_domains CORE \
    -halo [lrepeat 4 $partition_halo_um]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen
