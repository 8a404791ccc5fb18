# Last repairs on the routed top, on its extracted wires, in passes. Each pass
# reads the last one's extraction, because rerouted nets take new courses: at
# the first top with this stage, one of them came out at 322 ps on the next
# extraction. Only the first pass repairs hold.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set stage 8_eco_$pass
set stage_input [expr {$pass == 1 ? "8_route" : "8_eco_[expr {$pass - 1}]"}]
source flow/common/setup.tcl
source flow/common/design.tcl

# The kit's extraction rules hold one process corner, so each corner reads the
# same extraction, as in sign-off.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/$stage_input.spef
}
set_case_analysis 0 [get_ports $scan_enable]
set block [ord::get_db_block]

# Slew
# The routed top's own extraction puts 44 pins over the 320 ps limit at SS (up
# to 397 ps, on spill links into the AXI master), on wires that the estimates
# had put shorter. The driver of each such net takes the next drive strength
# of its kind and stays where it is; a net that stays over the limit is split
# by a buffer, in up to four rounds.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $report
  return [lsort -unique $pins]
}

proc stronger_cell {master} {
  if {![regexp {^(.+?x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive fast tail]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach candidate [get_lib_cells -quiet "*/${stem}*${tail}"] {
    set name [get_name $candidate]
    if {![regexp "^[string map {. \\.} $stem](\\d+)f?[string map {. \\.} $tail]\$" $name -> size]} continue
    # Scan flops are kept from synthesis and repair, but a stronger twin of a
    # scan flop is as good as the one in place.
    if {$size <= $drive || ([get_property $candidate dont_use] && ![string match SDFH* $name])} continue
    if {$best eq "" || $size < $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

set slew_buffer BUFx6f_ASAP7_75t_R
if {$pass > 1 && ![llength [slew_violators $build/$stage.slew_check.rpt]]} {
  puts "eco: pass $pass, no pin over the slew limit, nothing to repair"
  exit 0
}
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set resized [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set pins [slew_violators $build/$stage.slew_$round.rpt]
  puts "eco: pass $pass, round $round, [llength $pins] pins over the slew limit"
  if {[llength $pins] == 0} break
  # Nets still over the limit once their drivers have grown are long wires,
  # and a buffer splits them.
  set split [dict create]
  foreach pin $pins {
    if {[get_property [get_pins $pin] direction] ne "input"} continue
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] == 1 && [dict exists $resized [get_full_name [get_cells -of_objects $drivers]]]} {
      dict lappend split $net $pin
    }
  }
  dict for {net loads} $split {
    set x 0.0
    set y 0.0
    foreach load $loads {
      set box [[$block findInst [get_full_name [get_cells -of_objects [get_pins $load]]]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    # Halfway from the driver to the far pins' centre
    set driver_box [[$block findInst [get_full_name [get_cells -of_objects [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]]]] getBBox]
    set x [expr {($x / [llength $loads] + ([$driver_box xMin] + [$driver_box xMax]) / 2.0) / 2.0}]
    set y [expr {($y / [llength $loads] + ([$driver_box yMin] + [$driver_box yMax]) / 2.0) / 2.0}]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $loads] -location $location -buffer_name slew_buffer]
    dict set resized [$buffer getName] $round
  }

  foreach pin $pins {
    if {[dict exists $split [get_full_name [get_nets -of_objects [get_pins $pin]]]]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $resized $name] && [dict get $resized $name] == $round} continue
      set cell [stronger_cell [get_name [get_lib_cells -of_objects $inst]]]
      if {$cell ne ""} {
        replace_cell $inst $cell
        dict set resized $name $round
      } else {
        # A slice pin, or a cell at its strongest, gets a buffer beside it.
        set net [get_nets -of_objects $driver]
        set buffer [insert_buffer -buffer_cell $slew_buffer -net [get_full_name $net] -buffer_name slew_buffer]
        dict set resized [$buffer getName] $round
      }
    }
  }
}
puts "eco: [dict size $resized] drivers resized or buffers added"

# Hold
# Each endpoint within 5 ps of hold at FF gets one delay cell in front of its
# pin. The layout tool's hold repair asked for 1,808 buffers for 23 such
# endpoints, and a wider margin of 25 ps took in 5,816 endpoints. The 5 ps
# also covers flat timing, which read hold across the slices' ports 1.5 ps
# worse than the top's own timing with the slices as blocks in release 1.1.
if {$pass == 1} {
  set hold_file $build/$stage.hold.rpt
  report_checks -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 5 -format end > $hold_file
  set endpoints {}
  set report [open $hold_file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+/\S+)(?:\s+\(\S+\))?\s+\S+\s+\S+\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)} $line -> pin slack]} {
      lappend endpoints $pin
    }
  }
  close $report
  # A delay cell adds about 25 ps at SS, so an endpoint without that much
  # setup slack to spare is left alone.
  set spared {}
  foreach pin $endpoints {
    set setup [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 60} {
      lappend spared $pin
    }
  }
  set endpoints [lmap pin $endpoints { expr {$pin in $spared ? [continue] : $pin} }]
  unset_dont_use $hold_cells
  foreach pin $endpoints {
    set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name hold_eco -net_name hold_eco]
    dict set resized [$buffer getName] hold
  }
  set_dont_use $hold_cells
  puts "eco: [llength $endpoints] endpoints within 5 ps of hold get a delay cell, [llength $spared] with less than 60 ps of setup do not"
}

# Setup
# Endpoints within 30 ps of setup at SS get faster cells, a margin kept from
# when the flow's extraction read the AXI ready paths 14 ps better than
# sign-off's. Each cell on the worst path takes the next lower threshold of
# the same size, which keeps every pin where it was and needs no new wires.
# Stronger drives were tried as well and cost up to 27 ps, since each loads
# the cell before it.
set setup_margin_eco 30
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
if {$pass == 1} {
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin_eco \
      -group_path_count 1000 -endpoint_path_count 1]
    set lowered 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        set master [get_name [get_lib_cells -of_objects $inst]]
        if {[regexp {^(HB|ICG|BUFx16f|BUFx12f)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master]} continue
        set name [get_full_name $inst]
        if {[dict exists $resized $name] && [dict get $resized $name] eq "setup$round"} continue
        replace_cell $inst [string map $faster $master]
        dict set resized $name setup$round
        incr lowered
      }
    }
    puts "eco: setup round $round, [llength $ends] endpoints within $setup_margin_eco ps, $lowered cells to a lower threshold"
    if {$lowered == 0} break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalisation moves only new and resized cells. A cell that changed only
# its threshold keeps its place and its wires.
set moved {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  if {[dict exists $masters $name] && [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $masters $name] {}] eq $footprint} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter 20 -verbose 1

set markers [mend_route_markers]
puts "eco: $markers markers left"
source flow/common/routed_save.tcl
