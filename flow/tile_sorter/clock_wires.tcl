# Wires of the H-tree, drawn once no cell moves any more

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set wide_rule [$block findNonDefaultRule clock_tree_wide]
# The tree's nets take the 0.16 um rule only here, because the stage priced
# them by the double rule up to now.
foreach net [$block getNets] {
  if {[string match clk_tree_*_net [$net getName]]} {
    assign_ndr -ndr clock_tree_wide -net [$net getName]
  }
}
set half_wide [expr {[[$wide_rule getLayerRule [$tech findLayer M7]] getWidth] / 2}]

# Vias
# A cut under a 0.16 um wire is a bar as long as the wire is wide, the kit's
# cut class Vx_0p640 (0.032 by 0.16 um on V6). Where the M6 and M7 wires
# cross, two bars stand 0.078 um apart, the pitch of the kit's V6 arrays. Where
# an M7 wire ends on a stack, one bar runs across it onto an M6 pad that
# reaches 11 nm past both ends of the bar, the kit's least enclosure of a V6
# on two opposite sides (V6.M6.EN.1).
proc block_via {name boxes} {
  set via [odb::dbVia_create [ord::get_db_block] $name]
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] $xl $yl $xh $yh
  }
  return $via
}
set cross_via [block_via clock_tree_cross [list \
  [list M6 -$half_wide -$half_wide $half_wide $half_wide] \
  [list M7 -$half_wide -$half_wide $half_wide $half_wide] \
  [list V6 -55 -$half_wide -23 $half_wide] [list V6 23 -$half_wide 55 $half_wide]]]
set end_pad [expr {$half_wide + 11}]
set end_via [block_via clock_tree_end [list \
  [list M6 -$end_pad -16 $end_pad 16] [list M7 -$half_wide -16 $half_wide 16] \
  [list V6 -$half_wide -16 $half_wide 16]]]

set up_via [dict create]
foreach via [$tech getVias] {
  if {[$via isDefault]} {
    dict set up_via [[$via getBottomLayer] getName] $via
  }
}
set pads [dict create]
dict for {bottom via} $up_via {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[string match M* $layer]} {
      dict lappend pads $bottom [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Tracks
# M2 has tracks of its own in each row, 0.045 um in from the row's edges, so
# tracks are taken from the grid as it is and not from a pitch.
set track_lists [dict create]
proc tracks {layer axis} {
  global track_lists
  if {![dict exists $track_lists $layer,$axis]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    dict set track_lists $layer,$axis [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
  }
  dict get $track_lists $layer,$axis
}

# First track of a layer at or beyond a coordinate, going up (1) or down (-1)
proc next_track {layer axis from direction} {
  set list [tracks $layer $axis]
  set index [lsearch -sorted -integer -bisect $list $from]
  if {$direction > 0 && [lindex $list $index] != $from} {
    incr index
  }
  lindex $list $index
}

# Tracks of a layer within a distance of a coordinate
proc tracks_near {layer axis value distance} {
  set list [tracks $layer $axis]
  set first [lsearch -sorted -integer -bisect $list [expr {$value - $distance}]]
  set last [lsearch -sorted -integer -bisect $list [expr {$value + $distance}]]
  lrange $list [expr {$first + 1}] $last
}

# Shapes kept clear of
# Metal of another owner must be 0.072 um away on M4 to M7, the spacing that
# the kit asks next to any wide metal, and twice the spacing on M2 and M3 for
# their end-of-line rules. Supply shapes count up to 2 um past the spine-facing
# edges of the north slices.
set clearance {M2 36 M3 36 M4 72 M5 72 M6 72 M7 72}
set bin 2000
set shapes [dict create]
set blocker ""
proc claim {shape owner} {
  global shapes bin
  lassign $shape layer xl yl xh yh
  if {$layer ni {M2 M3 M4 M5 M6 M7}} return
  for {set column [expr {$xl / $bin}]} {$column <= $xh / $bin} {incr column} {
    dict lappend shapes $layer,$column [list $xl $yl $xh $yh $owner]
  }
}
proc is_clear {shape owner} {
  global shapes bin clearance blocker
  lassign $shape layer xl yl xh yh
  if {![dict exists $clearance $layer]} { return 1 }
  set space [dict get $clearance $layer]
  for {set column [expr {($xl - $space) / $bin}]} {$column <= ($xh + $space) / $bin} {incr column} {
    if {![dict exists $shapes $layer,$column]} continue
    foreach other [dict get $shapes $layer,$column] {
      lassign $other oxl oyl oxh oyh other_owner
      if {$other_owner ne $owner && $oxl < $xh + $space && $oxh > $xl - $space
          && $oyl < $yh + $space && $oyh > $yl - $space} {
        set blocker "$layer at $xl $yl by $other_owner"
        return 0
      }
    }
  }
  return 1
}
proc all_clear {list owner} {
  foreach shape $list {
    if {![is_clear $shape $owner]} { return 0 }
  }
  return 1
}

set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice"} {
    lappend slice_insts $inst
  }
}
set reach [expr {[tcl::mathfunc::max {*}[lmap inst $slice_insts { [$inst getBBox] yMin }]] + 2000}]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMin] > $reach} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        claim [list $layer {*}$box] $supply
      }
    }
  }
}
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    claim [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] clk
  }
}
# The slices' keep-outs count on M4 and M5 only, because the M3 stub to a
# slice's pin has to cross its outline.
foreach inst $slice_insts {
  set box [$inst getBBox]
  foreach layer {M4 M5} {
    claim [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]
  }
}

# Stacks
# A stack climbs from its pin to an M6 pad under the end of its M7 wire, each
# layer on its own tracks, so it steps sideways on M2, M4 and M6 and up or down
# on M3 and M5. Each step is long enough for the layer's least area (M4 and M5
# need 0.084 um of metal). A stack is a list of points from the top:
# x7 y6 x5 y4 x3 y2 and, for a cell pin, px on M1.
proc segment {layer x1 y1 x2 y2 half} {
  list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
              [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
}
proc via_shapes {bottom x y} {
  global pads
  lmap pad [dict get $pads $bottom] {
    lassign $pad layer xl yl xh yh
    list $layer [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
  }
}
proc stack_shapes {stack} {
  global end_pad
  lassign $stack x7 y6 x5 y4 x3 y2 px
  set list [list [list M6 [expr {$x7 - $end_pad}] [expr {$y6 - 16}] [expr {$x7 + $end_pad}] [expr {$y6 + 16}]] \
                 [segment M6 $x7 $y6 $x5 $y6 16] [segment M5 $x5 $y6 $x5 $y4 12] \
                 [segment M4 $x5 $y4 $x3 $y4 12] [segment M3 $x3 $y4 $x3 $y2 9]]
  lappend list {*}[via_shapes M5 $x5 $y6] {*}[via_shapes M4 $x5 $y4] {*}[via_shapes M3 $x3 $y4]
  if {$px ne ""} {
    lappend list [segment M2 $x3 $y2 $px $y2 9] {*}[via_shapes M2 $x3 $y2] {*}[via_shapes M1 $px $y2]
  }
  return $list
}
proc riser_shape {x y1 y2} {
  global half_wide
  segment M7 $x $y1 $x $y2 $half_wide
}

# Pin of a cell: the middle of its tallest M1 shape
proc pin_x {iterm} {
  set inst [$iterm getInst]
  set best ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M1"} continue
      if {$best eq "" || [$shape getDY] > [$best getDY]} { set best $shape }
    }
  }
  set width [[$inst getMaster] getWidth]
  set centre [expr {([$best xMin] + [$best xMax]) / 2}]
  if {[$inst getOrient] in {MY R180}} {
    set centre [expr {$width - $centre}]
  }
  expr {[[$inst getBBox] xMin] + $centre}
}

# M7 wires of one net either lie on one track or keep the wide spacing,
# since wires of one net closer than that break the spacing rule too.
set risers [dict create]
proc riser_fits {name x y1 y2} {
  global risers half_wide
  if {![dict exists $risers $name]} { return 1 }
  set reach [expr {2 * $half_wide + 72}]
  foreach riser [dict get $risers $name] {
    lassign $riser other low high
    if {$other != $x && abs($other - $x) < $reach
        && $low < max($y1, $y2) + $reach && $high > min($y1, $y2) - $reach} {
      return 0
    }
  }
  return 1
}

# Levels of a stack on a cell: M2 at the row's middle, M4 below it, M6 above that
proc row_levels {inst} {
  set box [$inst getBBox]
  set y2 [next_track M2 y [expr {([$box yMin] + [$box yMax]) / 2 - 18}] 1]
  set y4 [next_track M4 y [expr {$y2 - 40}] -1]
  list $y2 $y4 [next_track M6 y [expr {$y4 + 40}] 1]
}

# A cell's stack takes the shortest clear steps from its pin, and its M7 wire
# the nearest clear track unless one is given.
proc cell_stack {iterm track_y {column ""}} {
  set inst [$iterm getInst]
  set px [pin_x $iterm]
  lassign [row_levels $inst] y2 y4 y6
  set options {}
  foreach x3 [tracks_near M3 x $px 250] {
    if {abs($x3 - $px) < 10} continue
    foreach x5 [tracks_near M5 x $x3 300] {
      if {abs($x5 - $x3) < 41} continue
      set x7s [expr {$column ne "" ? [list $column] : [tracks_near M7 x $x5 500]}]
      foreach x7 $x7s {
        lappend options [list [expr {abs($x3 - $px) + abs($x5 - $x3) + abs($x7 - $x5)}] $x7 $x5 $x3]
      }
    }
  }
  set name [[$iterm getNet] getName]
  foreach option [lsort -integer -index 0 $options] {
    lassign $option - x7 x5 x3
    set stack [list $x7 $y6 $x5 $y4 $x3 $y2 $px]
    set list [stack_shapes $stack]
    if {$column eq ""} {
      if {![riser_fits $name $x7 $y6 $track_y]} continue
      lappend list [riser_shape $x7 $y6 $track_y]
    }
    if {[all_clear $list $name]} {
      return $stack
    }
  }
  error "clock wires: no clear stack at [$inst getName]/[[$iterm getMTerm] getName] (last blocked: $::blocker)"
}

# A slice's stack stands 0.12 um clear of the slice, outside its keep-out, and
# an M3 stub runs along the M3 track of its clk pin into the pin.
proc slice_stack {iterm column} {
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set slice [[$iterm getInst] getBBox]
  if {$pin_y > ([$slice yMin] + [$slice yMax]) / 2} {
    set y4 [next_track M4 y [expr {[$slice yMax] + 120}] 1]
    set y6 [next_track M6 y [expr {$y4 + 40}] 1]
  } else {
    set y4 [next_track M4 y [expr {[$slice yMin] - 120}] -1]
    set y6 [next_track M6 y [expr {$y4 - 40}] -1]
  }
  if {[next_track M3 x $px 1] != $px} {
    error "clock wires: [[$iterm getInst] getName]/clk is off the M3 tracks"
  }
  set options [lsort -integer -command [list apply {{x a b} { expr {abs($a - $x) - abs($b - $x)} }} $column] \
                 [tracks_near M5 x $px 300]]
  foreach x5 $options {
    if {abs($x5 - $px) < 41} continue
    set stack [list $column $y6 $x5 $y4 $px $pin_y ""]
    if {[all_clear [stack_shapes $stack] [[$iterm getNet] getName]]} {
      return $stack
    }
  }
  error "clock wires: no clear stack at [[$iterm getInst] getName]/clk (last blocked: $::blocker)"
}

proc claim_all {list owner} {
  foreach shape $list { claim $shape $owner }
}

# Tracks along the spine
# The tap nets and the trunk share the M6 track below the buffers' row, the
# half nets the first one above it and the spine nets the next. Nets on one
# track do not overlap, and the two halves of each level lie on one track.
# Wide M6 is kept 0.072 um from the stacks' M6 pads.
set row_box [[$block findInst clk_tree_root0] getBBox]
lassign [row_levels [$block findInst clk_tree_root0]] - - row_y6
set pad_reach [expr {16 + $half_wide + 72}]
# A track that a supply stack's M6 pad crosses anywhere along the spine is
# passed over for the next one outwards, since the grid's stacks stand in
# lines along its M8 straps.
proc clear_track {from direction} {
  global block half_wide
  set die [$block getDieArea]
  set y [next_track M6 y $from $direction]
  for {set tries 0} {$tries < 100} {incr tries} {
    if {[is_clear [segment M6 [$die xMin] $y [$die xMax] $y $half_wide] clk_tree]} {
      return $y
    }
    set y [next_track M6 y [expr {$y + $direction}] $direction]
  }
  error "clock wires: no clear M6 track from $from ($::blocker)"
}
set tap_track [clear_track [expr {$row_y6 - $pad_reach}] -1]
set half_track [clear_track [expr {$row_y6 + $pad_reach}] 1]
set spine_track [clear_track [expr {$half_track + 2 * $half_wide + 72}] 1]
set net_track [dict create clk_tree_trunk_net $tap_track clk_tree_spine0_net $spine_track \
  clk_tree_spine1_net $spine_track clk_tree_half0_net $half_track clk_tree_half1_net $half_track]
foreach column {0 1 2 3} {
  dict set net_track clk_tree_tap${column}_net $tap_track
}

# Branches of each net: the x of its M7 wire, the M7 wire's two ends, and the
# stacks at them
set branches [dict create]
set stacks [dict create]

# Slice columns
# Each tap net runs one M7 wire from the south slice's stack to the north
# slice's, over the tap buffer, whose stack lands on it.
foreach column {0 1 2 3} {
  set net [$block findNet clk_tree_tap${column}_net]
  set name [$net getName]
  set north ""
  set south ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "bin_slice"} continue
    if {[[$inst getBBox] yMin] > [$row_box yMin]} { set north $iterm } else { set south $iterm }
  }
  set pin_x [expr {([[$north getBBox] xMin] + [[$north getBBox] xMax]) / 2}]
  set found ""
  foreach x [lsort -integer -command [list apply {{x a b} { expr {abs($a - $x) - abs($b - $x)} }} $pin_x] \
               [tracks_near M7 x $pin_x 250]] {
    if {[catch {
      set north_stack [slice_stack $north $x]
      set south_stack [slice_stack $south $x]
    }]} continue
    set list [concat [stack_shapes $north_stack] [stack_shapes $south_stack] \
                [list [riser_shape $x [lindex $south_stack 1] [lindex $north_stack 1]]]]
    if {[all_clear $list $name]} {
      set found $x
      break
    }
  }
  if {$found eq ""} {
    error "clock wires: no clear M7 track for the column of $name (last blocked: $blocker)"
  }
  claim_all $list $name
  dict lappend risers $name [list $found [lindex $south_stack 1] [lindex $north_stack 1]]
  dict lappend branches $name [list $found [lindex $south_stack 1] [lindex $north_stack 1]]
  dict lappend stacks $name $north_stack $south_stack
  set tap_stack [cell_stack [[$block findInst clk_tree_tap$column] findITerm Y] 0 $found]
  claim_all [stack_shapes $tap_stack] $name
  dict lappend stacks $name $tap_stack
}

# Buffer pins
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $net_track $name]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "bin_slice"} continue
    if {[string match clk_tree_tap* [$inst getName]] && [[$iterm getMTerm] getName] eq "Y"} continue
    set track_y [dict get $net_track $name]
    set stack [cell_stack $iterm $track_y]
    lassign $stack x7 y6
    claim_all [concat [stack_shapes $stack] [list [riser_shape $x7 $y6 $track_y]]] $name
    dict lappend risers $name [list $x7 [expr {min($y6, $track_y)}] [expr {max($y6, $track_y)}]]
    dict lappend branches $name [list $x7 $y6 $track_y]
    dict lappend stacks $name $stack
  }
}

# M6 runs
dict for {name track_y} $net_track {
  set xs [lmap branch [dict get $branches $name] { lindex $branch 0 }]
  set run [segment M6 [tcl::mathfunc::min {*}$xs] $track_y [tcl::mathfunc::max {*}$xs] $track_y $half_wide]
  if {![is_clear $run $name]} {
    error "clock wires: the M6 run of $name is blocked ($blocker)"
  }
  claim $run $name
}

# Wires
# Every path is FIXED, so that neither router takes the tree up again. The M6
# and M7 paths carry the tree's rule, the stacks the layers' own width.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set encoder [odb::dbWireEncoder]
dict for {name track_y} $net_track {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]
  set xs [lsort -integer [lmap branch [dict get $branches $name] { lindex $branch 0 }]]
  $encoder newPath $m6 FIXED [$wide_rule getLayerRule $m6]
  $encoder addPoint [lindex $xs 0] $track_y
  $encoder addPoint [lindex $xs end] $track_y
  set length [expr {[lindex $xs end] - [lindex $xs 0]}]

  # Two branches on one M7 track meet the M6 track at one point (the trunk
  # and the riser to a root buffer, when the pin's track is the buffer's),
  # and get one crossing between them.
  set crossings {}
  foreach branch [dict get $branches $name] {
    lassign $branch x y1 y2
    if {$x ni $crossings} {
      lappend crossings $x
      $encoder newPath $m6 FIXED [$wide_rule getLayerRule $m6]
      $encoder addPoint $x $track_y
      $encoder addVia $cross_via
    }
    $encoder newPath $m7 FIXED [$wide_rule getLayerRule $m7]
    $encoder addPoint $x $y1
    $encoder addPoint $x $y2
    set length [expr {$length + abs($y2 - $y1)}]
  }

  foreach stack [dict get $stacks $name] {
    lassign $stack x7 y6 x5 y4 x3 y2 px
    $encoder newPath $m7 FIXED [$wide_rule getLayerRule $m7]
    $encoder addPoint $x7 $y6
    $encoder addVia $end_via
    $encoder newPath $m6 FIXED
    $encoder addPoint $x7 $y6
    $encoder addPoint $x5 $y6
    $encoder addTechVia [dict get $up_via M5]
    $encoder addPoint $x5 $y4
    $encoder addTechVia [dict get $up_via M4]
    $encoder addPoint $x3 $y4
    $encoder addTechVia [dict get $up_via M3]
    $encoder addPoint $x3 $y2
    if {$px ne ""} {
      $encoder addTechVia [dict get $up_via M2]
      $encoder addPoint $px $y2
      $encoder addTechVia [dict get $up_via M1]
    }
  }
  $encoder end
  set_dont_touch [get_nets $name]
  puts [format "clock wires: %s on the M6 track at y = %.3f, %d stacks, %.1f um of M6 and M7" \
          $name [expr {$track_y / 1000.0}] [llength [dict get $stacks $name]] [expr {$length / 1000.0}]]
}
set_dont_touch [get_cells clk_tree_*]
