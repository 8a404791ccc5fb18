# L2 bus on M6 over the north row of slices

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bus_layers {M6 M7}
set bus_driver BUFx4f_ASAP7_75t_R

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "layer plan: [$inst getName] drives no net"
}

# The one cell that a net drives
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set ports 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { incr ports }
  }
  if {[llength $loads] != 1 || $ports > 0} {
    error "layer plan: net [$net getName] drives [llength $loads] cells and $ports ports, not one cell"
  }
  lindex $loads 0
}

# Stations by bit
set first [dict create]
set second [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_l2_station0\.l2_out\[(\d+)\]} $name -> bit]} {
    dict set first $bit $inst
  } elseif {[regexp {^u_l2_station1\.l2_out\[(\d+)\]} $name -> bit]} {
    dict set second $bit $inst
  }
}
if {[dict size $first] != 288 || [dict size $second] != 288} {
  error "layer plan: [dict size $first] and [dict size $second] station registers, not 288 each"
}

# Each stretch runs from a station or a pin to the next with no cell between
# but its own repeater in a north channel, because a cell elsewhere would be
# legalised into the spine and bring the bus down across the slices' edge. The
# input buffers therefore move to the first station, each station output gets
# a driver of its own, the 320 um stretch between the stations a repeater in
# the centre channel, and the long nets are kept from later buffering. The
# fences are gone by now, so every cell is placed where it is to stand.
set west [[[$block findInst u_slice1] getBBox] xMax]
set east [[[$block findInst u_slice2] getBBox] xMin]
set repeater_x [expr {($west + $east) / 2.0 / $dbu}]

set long_nets {}
foreach bit [lsort -integer [dict keys $first]] {
  set first_register [dict get $first $bit]
  set second_register [dict get $second $bit]

  # l2_in to its buffer, which stands at the first station
  set port_net [[$block findBTerm "l2_in\[$bit\]"] getNet]
  set buffer [only_load $port_net]
  if {![string match BUF* [[$buffer getMaster] getName]] || [only_load [output_net $buffer]] ne $first_register} {
    error "layer plan: l2_in\[$bit\] does not reach [$first_register getName] through one buffer"
  }
  place_inst -name [$buffer getName] -location [location $first_register] -status PLACED
  lappend long_nets $port_net

  # First station to the second, from a driver at the first. The register's
  # scan output, to a register's SI or a slice's scan_in, stays on its own
  # net, so that the chains can be stitched again once the clock tree stands.
  set loads {}
  foreach iterm [[output_net $first_register] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set driver [insert_buffer -buffer_cell $bus_driver -load_pins [get_pins $loads] \
    -location [location $first_register] -buffer_name l2_drive -net_name l2_stretch]
  set repeater [insert_buffer -buffer_cell $bus_driver -load_pins [get_pins $loads] \
    -location [list $repeater_x [lindex [location $first_register] 1]] -buffer_name l2_repeat -net_name l2_stretch]
  lappend long_nets [output_net $driver] [output_net $repeater]

  # Second station to l2_out, from a driver at the second
  set driver [insert_buffer -buffer_cell $bus_driver -load_pins [get_ports "l2_out\[$bit\]"] \
    -location [location $second_register] -buffer_name l2_drive -net_name l2_stretch]
  lappend long_nets [[$block findBTerm "l2_out\[$bit\]"] getNet]
}

# The short nets inside a station keep to the lower layers.
set names [lmap net $long_nets { $net getName }]
keep_nets_on_layers [get_nets $names] {*}$bus_layers
set_dont_touch [get_nets $names]

# The layout tool keeps the range in a form of its own, so the nets and their
# layers are listed beside the database for the floorplan check.
set record [open $build/layer_plan.txt w]
foreach name $names {
  puts $record "$name [join $bus_layers -]"
}
close $record
puts "layer plan: [llength $names] nets of the L2 bus on [join $bus_layers -], 288 input buffers at the first station, [expr {2 * 288}] drivers and 288 repeaters added"
