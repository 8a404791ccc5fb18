# Placement regions for the top's units in the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# Units by register name
# Each region takes the registers whose names match and the unnamed logic that
# feeds only them. The reset pipelines stay free. The register block and its APB
# side are fenced too, because left free they went into the centre channel,
# strung out over 110 um, and their paths into the core missed by 330 ps.
set units {
  tess_bbox   {u_tess_bbox*}
  sequencer   {u_patch_sequencer.*}
  crossbar    {u_entry_xbar.*}
  registers   {u_sorter_regs.* u_apb_bridge.*}
  axi_master  {u_axi_master.*}
  bin_drain   {u_bin_drain.*}
  l2_station0 {u_l2_station0.*}
  l2_station1 {u_l2_station1.*}
}
for {set s 0} {$s < 8} {incr s} {
  lappend units link$s [list u_slice_link$s.*]
}
# The stations' names hold brackets, which ? matches.
for {set c 0} {$c < 4} {incr c} {
  lappend units station$c [list "g_station?$c?.*"]
}

# Registers of another unit that only take a unit's signal across the spine,
# counted as the unit's own loads in the search, so that the cone before them
# stays with the unit that forms it. The lanes register the crossbar's grants
# (pop_seen); counted as the lanes' loads, the allocators' grant logic was
# left free and went with repair to the south centre channel, 200 um from its
# queues (-225 ps from a queue's head flag to a link register).
set boundary_loads {
  crossbar    {u_tess_bbox*.pop_seen*}
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} { return 1 }
  }
  return 0
}

# A boundary register, or unnamed logic (its reset gate) that feeds only such
proc boundary_load {unit inst} {
  global boundary_loads
  if {![dict exists $boundary_loads $unit]} { return 0 }
  set patterns [dict get $boundary_loads $unit]
  if {[matches_any $patterns [$inst getName]]} { return 1 }
  if {![regexp {^_\d+_$} [$inst getName]]} { return 0 }
  set loads 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    if {[llength [[$output getNet] getBTerms]] > 0} { return 0 }
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} { continue }
      if {![matches_any $patterns [[$load getInst] getName]]} { return 0 }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Members and their input cones
# Logic without a name of its own (_123_ in the netlist) joins a unit when all
# that it drives lies in that unit. Logic shared between units stays free, so
# that it can settle between them: fenced into the first unit that it fed, the
# flush and pointer compares of the register block went to the lanes at the
# west end, and the register block's own path there and back missed by 130 ps.
# A slice's pins count as its link unit's, so that logic feeding only them
# stands with the link registers. Left free, an inverter between a link
# register and its slice's pin was placed 95 um from the register and 156 um
# from the pin. Clock nets and named cells end the search.
set owner [dict create]
set members [dict create]
dict for {unit patterns} $units {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    # Names from the netlist keep the escapes of their brackets.
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        dict set owner [$inst getName] $unit
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "regions: no register matches $patterns for $unit"
  }
  dict set members $unit $found
}
# The inverters that drive l2_out join the second L2 station. Left free, they
# would be pulled towards the east edge and bring the bus down into the spine
# on its way there.
foreach port [$block getBTerms] {
  if {![string match l2_out* [$port getName]]} { continue }
  foreach iterm [[$port getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^_\d+_$} [$driver getName]]} {
      dict set owner [$driver getName] l2_station1
      dict lappend members l2_station1 $driver
    }
  }
}

dict for {unit found} $members {
  set queue $found
  # A link region also takes the logic that feeds only its slice's pins.
  if {[regexp {^link(\d)$} $unit -> slice_index]} {
    lappend queue [$block findInst u_slice$slice_index]
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[$iterm isClocked] || [$net getName] eq "clk"} { continue }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set source [$driver getInst]
        set name [$source getName]
        if {[[$source getMaster] isBlock] || [dict exists $owner $name]} { continue }
        if {![regexp {^_\d+_$} $name]} { continue }
        set inside 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
          if {[llength [[$output getNet] getBTerms]] > 0} { set inside 0 }
          foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} { continue }
            set load_name [[$load getInst] getName]
            if {[regexp {^u_slice(\d)$} $load_name -> slice_index]} {
              if {$unit ne "link$slice_index"} { set inside 0 }
              continue
            }
            if {[boundary_load $unit [$load getInst]]} { continue }
            if {![dict exists $owner $load_name] || [dict get $owner $load_name] ne $unit} { set inside 0 }
          }
        }
        if {!$inside} { continue }
        dict set owner $name $unit
        dict lappend members $unit $source
        lappend queue $source
      }
    }
  }
}

# Spine bands
# Rows of the spine lie a halo clear of the slices. The link registers of
# each slice take a band along the slice's edge, the other units the middle
# band and whatever the links leave. The spill chain takes a thin band of its
# own above the south links, each station the width of its column, so that
# the chain runs along the spine as one flat bus. As a slab of full height
# inside the crossbar, station 1 walled off the crossbar's wiring, and global
# routing overflowed on both of its sides (attempt 1 of the outline record).
set slice_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bin_slice"} { continue }
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  dict set slice_boxes $index [list [micron [$box xMin]] [micron [$box yMin]] \
    [micron [$box xMax]] [micron [$box yMax]]]
}
set die_width [micron [[$block getDieArea] dx]]
set spine_bottom [expr {[lindex [dict get $slice_boxes 4] 3] + $macro_halo}]
set spine_top [expr {[lindex [dict get $slice_boxes 0] 1] - $macro_halo}]

set unit_area [dict create]
dict for {unit found} $members {
  set area 0.0
  foreach inst $found { set area [expr {$area + [cell_area $inst]}] }
  dict set unit_area $unit $area
}

# Fill
# Every region is filled alike, to a little over the share of the spine's rows
# that all of the top's cells take, so that the units spread over the whole
# spine and what the free logic needs stays over in gaps between them. Repair
# and hold buffers later grow the cells in place by up to 1.8 times, so a
# region filled to 0.5 ended near 0.9 and the detailed router could not reach
# the pins there (9,887 violations left), while the spine's east third stayed
# empty.
set cell_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} { set cell_total [expr {$cell_total + [cell_area $inst]}] }
}
set spine_area [expr {($spine_top - $spine_bottom) * $die_width}]
set fill [expr {max(0.4, 1.08 * $cell_total / $spine_area)}]
puts [format "regions: %.0f um2 of cells in %.0f um2 of spine rows, fill %.2f" $cell_total $spine_area $fill]

set link_area 0.0
for {set s 0} {$s < 8} {incr s} {
  set link_area [expr {max($link_area, [dict get $unit_area link$s])}]
}
set slice_width [expr {[lindex [dict get $slice_boxes 0] 2] - [lindex [dict get $slice_boxes 0] 0]}]
# A link's band is deep enough for its cells over four fifths of its slice.
set band_rows [expr {max(4, int(ceil($link_area / ($fill * 0.8 * $slice_width) / $row_height)))}]
set band [expr {$band_rows * $row_height}]
set station_area 0.0
for {set c 0} {$c < 4} {incr c} {
  set station_area [expr {max($station_area, [dict get $unit_area station$c])}]
}
set chain_rows [expr {int(ceil($station_area / ($fill * 0.9 * $slice_width) / $row_height))}]
set chain [expr {$chain_rows * $row_height}]
set bands [dict create \
  south  [list $spine_bottom [expr {$spine_bottom + $band}]] \
  chain  [list [expr {$spine_bottom + $band}] [expr {$spine_bottom + $band + $chain}]] \
  middle [list [expr {$spine_bottom + $band + $chain}] [expr {$spine_top - $band}]] \
  north  [list [expr {$spine_top - $band}] $spine_top]]

# Slots
# The spine is cut into 1.08 um columns; a unit claims free slots from its
# anchor outwards until they hold its cells at the fill.
set slot_width 1.08
set slot_count [expr {int(floor($die_width / $slot_width))}]
set taken [dict create]

proc slot_capacity {band_name} {
  global bands slot_width fill
  lassign [dict get $bands $band_name] low high
  return [expr {($high - $low) * $slot_width * $fill}]
}

# Room beyond a unit's cells, for units whose own wiring is dense
set room [dict create crossbar 1.25]

proc claim {unit band_names anchor direction} {
  global taken slot_count slot_width unit_area room
  set need [dict get $unit_area $unit]
  if {[dict exists $room $unit]} { set need [expr {$need * [dict get $room $unit]}] }
  set start [expr {int(floor($anchor / $slot_width))}]
  set start [expr {min(max($start, 0), $slot_count - 1)}]
  set order {}
  switch $direction {
    east  { for {set i $start} {$i < $slot_count} {incr i} { lappend order $i } }
    west  { for {set i $start} {$i >= 0} {incr i -1} { lappend order $i } }
    both  {
      lappend order $start
      for {set step 1} {$step < $slot_count} {incr step} {
        if {$start + $step < $slot_count} { lappend order [expr {$start + $step}] }
        if {$start - $step >= 0} { lappend order [expr {$start - $step}] }
      }
    }
  }
  foreach i $order {
    foreach band_name $band_names {
      if {$need <= 0} { return }
      if {[dict exists $taken $i,$band_name]} { continue }
      dict set taken $i,$band_name $unit
      set need [expr {$need - [slot_capacity $band_name]}]
    }
  }
  if {$need > 0} {
    error [format "regions: %s lacks %.1f um2 of spine at a fill of %.2f" $unit $need $::fill]
  }
}

for {set s 0} {$s < 8} {incr s} {
  lassign [dict get $slice_boxes $s] west - east -
  set side [expr {$s < 4 ? "north" : "south"}]
  claim link$s [list $side] [expr {($west + $east) / 2.0}] both
}
# The chain's stations stand in their columns between the north and south
# links that load them.
for {set c 0} {$c < 4} {incr c} {
  lassign [dict get $slice_boxes $c] west - east -
  claim station$c {chain} [expr {($west + $east) / 2.0}] both
}

# The drain unit and the AXI master fill the east end, the drain outermost
# beside its pins, the master below its own over slice 3.
claim bin_drain {middle chain south north} $die_width west
claim axi_master {middle chain north south} $die_width west

claim tess_bbox {middle chain south north} 0.0 east
proc east_end {unit} {
  global taken slot_width
  set end 0.0
  dict for {key owner} $taken {
    if {$owner eq $unit} {
      set end [expr {max($end, ([lindex [split $key ,] 0] + 1) * $slot_width)}]
    }
  }
  return $end
}
# The sequencer's retire pointer feeds the lanes' intake limit through a carry
# chain, so the sequencer stands between the lanes and the crossbar.
claim sequencer {middle chain south north} [east_end tess_bbox] east
claim crossbar {middle chain south north} [east_end sequencer] east
claim registers {middle chain south north} [expr {$die_width / 2.0}] both

# L2 stations
# The stations stand in the north channels between columns 0 and 1 and
# between columns 2 and 3, under the bus that runs on M6 over the north slices
# (layer_plan.tcl), so that the bus never comes down into the spine. Standing
# in the spine's top rows, each station brought its 576 wires down across the
# north edge, which overflowed there over slice 1 (attempt 1).
set l2_channels {l2_station0 {0 1} l2_station1 {2 3}}
foreach {unit pair} $l2_channels {
  lassign $pair west_slice east_slice
  lassign [dict get $slice_boxes $west_slice] - low channel_west high
  set channel_east [lindex [dict get $slice_boxes $east_slice] 0]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] { $group addInst $inst }
  odb::dbBox_create $region \
    [expr {round(($channel_west + $macro_halo) * $dbu)}] [expr {round(($low + 1.0) * $dbu)}] \
    [expr {round(($channel_east - $macro_halo) * $dbu)}] [expr {round(($high - 1.0) * $dbu)}]
  puts [format "regions: %-12s %6d cells %8.1f um2 in the north channel, x %.1f to %.1f um" $unit \
    [llength [dict get $members $unit]] [dict get $unit_area $unit] $channel_west $channel_east]
}

# Fences
# Rectangles of consecutive slots in one band make each unit's region.
dict for {unit found} $members {
  if {[dict exists $l2_channels $unit]} { continue }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $unit]
  foreach inst $found { $group addInst $inst }
  set boxes 0
  set region_west $die_width
  set region_east 0.0
  dict for {band_name range} $bands {
    lassign $range low high
    set run_start -1
    for {set i 0} {$i <= $slot_count} {incr i} {
      set mine [expr {$i < $slot_count && [dict exists $taken $i,$band_name] \
        && [dict get $taken $i,$band_name] eq $unit}]
      if {$mine && $run_start < 0} { set run_start $i }
      if {!$mine && $run_start >= 0} {
        odb::dbBox_create $region \
          [expr {round($run_start * $slot_width * $dbu)}] [expr {round($low * $dbu)}] \
          [expr {round(min($i * $slot_width, $die_width) * $dbu)}] [expr {round($high * $dbu)}]
        incr boxes
        set region_west [expr {min($region_west, $run_start * $slot_width)}]
        set region_east [expr {max($region_east, min($i * $slot_width, $die_width))}]
        set run_start -1
      }
    }
  }
  puts [format "regions: %-12s %6d cells %8.1f um2 in %d boxes, x %.1f to %.1f um" $unit [llength $found] \
    [dict get $unit_area $unit] $boxes $region_west $region_east]
}
puts [format "regions: link bands %d rows, chain band %d rows, middle band %.2f um" $band_rows $chain_rows \
  [expr {[lindex [dict get $bands middle] 1] - [lindex [dict get $bands middle] 0]}]]
