# Scan flops in place of plain ones. Each DFFHQNx<n> becomes SDFHx<n> of the same
# threshold, with the same D, CLK and QN, and SE on the scan enable. SI stays open
# until the chains are stitched after a first placement.
set stage 3_scan
set stage_input 2_floorplan
source flow/common/setup.tcl
source flow/common/design.tcl

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} scan_name]} continue
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no $scan_name for [$inst getName]"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

source flow/common/save.tcl
