# Slice settings

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Outline and keep-outs (um)
set utilisation 0.54
set macro_halo 2.0
set macro_pin_channel 6.0
set bump_pitch 40.0

# Placement
set placement_density 0.62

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

# Clock tree
# The top builds its spine quarters to this tree's insertion delay, and the port
# registers must sit within 30 ps of the mean arrival.
set clock_port clk
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
# Sign-off holds clock pins to 60 ps at the typical corner, and routed leaves
# came out up to 68 ps from an aim of about 45 ps at the slow corner.
set clock_max_slew 35

# Timing repair (ps)
set setup_margin 5
set hold_margin 10
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Routing
# Share of each layer's tracks that global routing leaves for the detailed router
set routing_adjustments {M2-M5 0.20}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
