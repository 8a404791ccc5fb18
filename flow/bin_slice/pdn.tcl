# Power grid: M1 and M2 rails, M5 straps, pins on M5. The eight macros draw
# 28 mW over about 11,000 um2 (2.5 W/mm2) and the slice may drop only 0.5% of the
# supply, so the M5 straps come every 2.16 um, which gives each bank seven pairs
# across its own M4 supply lines.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# No M4 straps over the cells. Laid between the rails they block the rails' via
# stacks to M5 (PDN-0179), and laid over a rail they cut that rail off the grid,
# because the generator then drops its vias to M4 and M5.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros: their M4 supply lines meet the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
