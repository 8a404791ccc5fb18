# Port buffers in the spine, straight across from their pins
#
# The AXI pins stand on the north edge over slice 3, and the south pins (APB,
# resets, interrupt and scan) over slice 6, where the slices leave no rows.
# Port buffers placed at their pins are legalised into the 4 um channels
# beside them, where they crowd the channel's mouth and draw repair buffers
# and long detours after them. Each port's buffer therefore stands in the
# spine's edge rows straight across from its pin, the wire between them runs
# on M7 over the slice, and that wire is kept from later buffering so that no
# cell is drawn back to the edge. The clock ports keep their trees.
#
# Inputs keep the buffer that buffer_ports gave them; outputs get one here.
# Ports driven by a tie cell, and inputs that nothing reads, are left alone.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The spine lies between the highest edge of the south row of slices and the
# lowest edge of the north row.
set spine_bottom {}
set spine_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bin_slice"} continue
  set box [$inst getBBox]
  if {[$box yMin] > 0} {
    if {$spine_top eq "" || [$box yMin] < $spine_top} { set spine_top [$box yMin] }
  } elseif {$spine_bottom eq "" || [$box yMax] > $spine_bottom} {
    set spine_bottom [$box yMax]
  }
}
if {$spine_top eq "" || $spine_bottom eq ""} {
  error "port buffers: no slice row on one side of the spine"
}

# Two rows inside the spine's edge, clear of the row kept free beside the slices
set north_y [expr {$spine_top / double($dbu) - 3 * 0.27}]
set south_y [expr {$spine_bottom / double($dbu) + 2 * 0.27}]
set die [$block getDieArea]
set output_buffer BUFx4f_ASAP7_75t_R

set moved 0
set inserted 0
set skipped 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$name in {clk pclk} || $net eq "NULL" || [$net isSpecial]} continue
  set pin_box [$port getBBox]
  if {[$pin_box yMax] == [$die yMax]} {
    set buffer_y $north_y
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set buffer_y $south_y
  } else {
    continue
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[$port getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      incr skipped
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "port buffers: input $name is not read through one buffer"
    }
    place_inst -name [$buffer getName] -location [list $x $buffer_y] -status PLACED
    incr moved
  } else {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      error "port buffers: output $name has no driver"
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      incr skipped
      continue
    }
    # The buffer drives the port alone; logic inside that reads the same
    # signal (three handshake outputs) stays on the driver.
    insert_buffer -buffer_cell $output_buffer -load_pins [get_ports $name] \
      -location [list $x $buffer_y] -buffer_name port_buffer
    set net [$port getNet]
    incr inserted
  }
  set_dont_touch [$net getName]
}
puts "port buffers: $moved input buffers moved, $inserted output buffers added, $skipped ports left (tied or unread)"
