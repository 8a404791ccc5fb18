# First global placement, then the scan chains by location
set stage 4_place
set stage_input 3_scan
source flow/common/setup.tcl
source flow/common/design.tcl

# A level with placement regions fences its units for the first placement only
if {[file exists flow/$design/regions.tcl]} {
  source flow/$design/regions.tcl
}

global_placement -density $placement_density -skip_io

# Fences kept through repair pulled new buffers up to 200 um away, so they go
# once the units have found their places.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# The partial blockages in the macro pin channels have kept logic out of them. They
# go now, so that legalisation and the later hold buffers may use the room, and
# because taps under them fail the placement check.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# A level with chains of its own kind (through hardened blocks) stitches them itself
if {[file exists flow/$design/scan_stitch.tcl]} {
  source flow/$design/scan_stitch.tcl
} else {
  source flow/common/scan_stitch.tcl
}

source flow/common/save.tcl
