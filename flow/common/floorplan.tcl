# Outline, macros, taps, power grid and pins
set stage 2_floorplan
set stage_input netlist
source flow/common/setup.tcl
source flow/common/design.tcl

source flow/$design/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$design/macros.tcl

# Taps, kept clear of the macros by their halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$design/pdn.tcl

# Supply pins on the grid's pin layer alone. The generator also marks the rail ends
# at the outline as pins, where the top must not connect.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set kept [odb::dbBPin_create $bterm]
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $supply_pin_layer} {
        odb::dbBox_create $kept $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    $kept setPlacementStatus [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
  }
}

source flow/$design/pins.tcl

source flow/common/save.tcl
