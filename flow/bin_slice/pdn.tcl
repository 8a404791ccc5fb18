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
# stacks to M5 (the generator leaves channels it cannot repair), and laid over
# a rail they cut that rail off the grid, because the generator then drops its
# vias to M4 and M5.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros: their M4 supply lines meet the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Vias at the macros' pin edges
# A strap that covers the start of a macro's M4 supply lines, 0.048 um in from
# its pin edge, gets a via there whose M4 pad can stand less than 0.040 um from
# the signal pins, which reach 0.024 um in (M4.S.2). The generator places these
# vias, so they are taken out once it has run: each macro's supply lines keep
# the vias on every other strap that crosses them.
set block [ord::get_db_block]
set reach [expr {round(0.084 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  lappend pin_edges [list [expr {$pins_west ? [$box xMin] : [$box xMax]}] $pins_west [$box yMin] [$box yMax]]
}
proc near_pin_edge {shape} {
  global pin_edges reach
  foreach edge $pin_edges {
    lassign $edge x pins_west y0 y1
    if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
    if {$pins_west ? ([$shape xMin] < $x + $reach && [$shape xMax] > $x)
                   : ([$shape xMax] > $x - $reach && [$shape xMin] < $x)} {
      return 1
    }
  }
  return 0
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach shape [$sbox getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq "M4" && [near_pin_edge $shape]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed vias taken out at the macros' pin edges"
