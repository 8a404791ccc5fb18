# Top settings and the slice's views

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Outline and keep-outs (um)
# Rows stay one row clear of the slices on every side. The spine's M5 straps
# then end short of the slices' M5 pins, and a 4 um channel keeps 3.6 um of
# rows.
set utilisation 0.54
# The spine has the 122 rows that the first table of cuts planned. At the 54%
# outline (88 rows) global routing came within 15 tracks of closing, but setup
# missed by 211 ps on the crossbar's allocator loops, whose queues a thin
# spine stretches over 300 um (outline record, attempts 1 to 3). 122 rows
# route with setup met; no height between was tried. Without a planned count
# the spine takes the level's target.
set spine_utilisation $utilisation
set spine_rows_planned 122
set channel 4.0
set macro_halo 0.27
set bump_pitch 40.0

# Rows, taps and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 17
set scan_enable scan_en
set synchroniser_first_stage {*sync*stage1*}

# Placement
# The placer spreads each unit over its whole region. At a target density of
# 0.75 the units packed into part of their regions and grew to about 0.9 there
# with the later buffers.
set placement_density 0.55

# Clock tree
# The H-tree's buffers and nets are set by script (clock.tcl). The tool builds
# the trees below its quarter taps and on pclk with these buffers.
set clock_port clk
# The clock stage draws the H-tree's wires itself at 0.16 um; with
# CLOCK_WIRES=0 the router draws them at the least width (H-tree record).
set clock_wires [expr {![info exists ::env(CLOCK_WIRES)] || $::env(CLOCK_WIRES) ne "0"}]
# Nets of each H-tree level, routed to one length when the router draws them
set tree_length_groups {
  {clk_tree_spine0_net clk_tree_spine1_net}
  {clk_tree_half0_net clk_tree_half1_net}
  {clk_tree_tap0_net clk_tree_tap1_net clk_tree_tap2_net clk_tree_tap3_net}
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair (ps, and percent of the slew and load limits)
# The routed top missed setup by 15.7 ps at four scan input paths and hold by
# 3.5 ps at two spill links into the AXI master, with 5 and 10 ps in hand.
set setup_margin 15
set hold_margin 15
# Slew and load repair at the clock stage keeps this share of the limits in
# hand. Run again after global routing, it buffered 22,342 nets, and the
# legalisation that followed cost 100 ps of setup and 60 ps of hold.
set slew_margin 15
set cap_margin 10
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Routing
# Global routing takes every track. With 20% of M2 to M5 and 10% of M6 and M7
# kept back for the detailed router, it overflowed six times as much.
set routing_adjustments {}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Pins and supply
set pin_layers {M4 M5 M6 M7}
set supply_pin_layer M9
set routing_top_layer M7

# Slice views
# The partition's own views, or others in a folder of the same layout
# (SLICE_VIEWS): bin_slice.lef and bin_slice_CORNER.lib.
set slice_views build/bin_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}

# A flow stage has loaded the kit and its corners by now; a check that reads
# only these settings has not.
if {[info exists corners]} {
  read_lef $slice_views/bin_slice.lef
  foreach corner [dict keys $corners] {
    read_liberty -corner $corner $slice_views/bin_slice_$corner.lib
  }

  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  # 0.01 kohm/um is what sign-off takes for both (0.4 ohm a square at 40 nm).
  set_layer_rc -layer M8 -resistance 1.0e-2
  set_layer_rc -layer M9 -resistance 1.0e-2
}
