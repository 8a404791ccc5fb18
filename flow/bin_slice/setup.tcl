# Slice settings

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Outline and keep-outs (um)
set utilisation 0.54
set macro_halo 2.0
set macro_pin_channel 6.0
set bump_pitch 40.0

# Placement
set placement_density 0.70

# Rows, taps and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M5
set clock_layers M4-M5
set routing_top_layer M5
set pin_layers {M3 M5}
set supply_pin_layer M5

# Scan
set scan_chains 16
set scan_enable scan_en
set synchroniser_first_stage {*sync*stage1*}
