# dpe_part: settings shared by every stage

set design dpe_part
set rtl_files [lsort [glob rtl/*.v]]
set macro_names {fakeram_256x128 fakeram7_128x64}
set threads 8

# clocks and corners
set clock_period_ps 941
set setup_corner ss
set hold_corner ff

# Vt and cells
set first_vt LVT
set first_vt_tag L
set repair_vts {RVT SLVT}
set slvt_max_share 0.25
set dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
# Scan flops are swapped in by script, and clock gates are only instantiated.
set synth_dont_use [concat $dont_use {SDF* ICG*}]
set tie_lo {TIELOx1_ASAP7_75t_L L}
set tie_hi {TIEHIx1_ASAP7_75t_L H}

# layers
set min_signal_layer M2
set max_signal_layer M5
set pin_layer M5
set top_supply_layer M5
