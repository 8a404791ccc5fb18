# Power grid: M1 and M2 rails and M5 straps in the spine and channels, M8 and
# M9 over the whole outline, and stacks from M8 down to the slices' M5 pins.
# The sign-off's analysis feeds each slice's whole current in at the middle
# of its M5 pins, so the grid carries it from each slice's centre line.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Slices, rows and spine
set block [ord::get_db_block]
set slice_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bin_slice"} continue
  dict lappend slice_rows [micron [[$inst getBBox] yMin]] [$inst getName]
}
set row_bottoms [lsort -real [dict keys $slice_rows]]
if {[llength $row_bottoms] != 2} {
  error "pdn: the slices stand in [llength $row_bottoms] rows, not 2"
}
set slice_height [micron [[[ord::get_db] findMaster bin_slice] getHeight]]
set spine_south_edge [expr {[lindex $row_bottoms 0] + $slice_height}]
set spine_north_edge [lindex $row_bottoms 1]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Spine and channel straps on M5
# The spine's logic draws about 5 W/mm2 at 70% fill, more than a slice, and
# its rails reach M8 only through these straps, so they alternate every
# 2.7 um. Over about two bump pitches from the west edge, where the lanes and
# their port buffers stand, they are 0.408 um wide and VDD comes first, at
# the edge itself, with an extra VSS strap beside it. The buffers at the edge
# had drawn their current through 3.7 um of rails.
set strap_pitch 5.4
set west_pairs [expr {2 * int(ceil($bump_pitch / $strap_pitch))}]
set west_width 0.408
set edge_offset 0.6
add_pdn_stripe -grid top -layer M5 -width $west_width -spacing [expr {$strap_pitch / 2 - $west_width}] \
  -pitch $strap_pitch -offset $edge_offset -number_of_straps $west_pairs -starts_with POWER
add_pdn_stripe -grid top -layer M5 -width $west_width -pitch $strap_pitch \
  -offset [expr {$edge_offset + $west_width + 0.3}] -number_of_straps 1 -nets VSS
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing [expr {$strap_pitch / 2 - 0.216}] \
  -pitch $strap_pitch -offset [expr {$edge_offset + $west_pairs * $strap_pitch}] -starts_with POWER

# Each channel gets one pair of its own, because the regular straps miss the
# 4 um channels.
set die_east [[$block getDieArea] xMax]
foreach name [dict get $slice_rows [lindex $row_bottoms 1]] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMax] >= $die_east} continue
  add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 1.104 -pitch 100.0 \
    -offset [expr {[micron [$box xMax]] + 1.4}] -number_of_straps 2
}

# M9
# Pairs of straps stand under the bumps, VDD about each VDD bump column
# (x = 20 mod 40) and VSS about each VSS column (x = 0 mod 40). The VSS
# column on the west edge has only its east side. Each side of a column has
# a 2.0 um strap, the widest that M9 allows, from 3.4 to 5.4 um out from the
# column's centre, and a 1.2 um strap from 7.6 to 8.8 um, which leaves 2.4 um
# to the next column's strap. The generator drops a strap that stands 2.0 um
# or less from another. A 2.0 um strap of the other rail runs through the
# middle of each column, where the bumps do not touch it, so that no point of
# M8 lies more than 7 um from an M9 strap of its own rail.
# Offsets give strap centres.
set m9_straps {4.4 2.0 8.2 1.2}
foreach {centre width} $m9_straps {
  foreach side {-1 1} {
    add_pdn_stripe -grid top -layer M9 -width $width -pitch 40.0 \
      -offset [expr {20.0 + $side * $centre}] -nets VDD
    add_pdn_stripe -grid top -layer M9 -width $width -pitch 40.0 \
      -offset [expr {40.0 + $side * $centre}] -nets VSS
  }
  add_pdn_stripe -grid top -layer M9 -width $width -pitch 40.0 \
    -offset $centre -number_of_straps 1 -nets VSS
}
set middle_width 2.0
add_pdn_stripe -grid top -layer M9 -width $middle_width -pitch 40.0 \
  -spacing [expr {20.0 - $middle_width}] -offset 20.0 -starts_with GROUND

# M8 over the spine
# 1.6 um straps about 5 um apart, VDD and VSS in turn, with VDD outermost
# at both edges, 0.5 um inside them
proc add_m8_straps {net width centres} {
  foreach y $centres {
    add_pdn_stripe -grid top -layer M8 -width $width -pitch 10.0 -offset $y \
      -number_of_straps 1 -nets $net
  }
}
set spine_width 1.6
set spine_first [expr {$spine_south_edge + $spine_width / 2 + 0.5}]
set spine_last [expr {$spine_north_edge - $spine_width / 2 - 0.5}]
set spine_intervals [expr {max(2, 2 * round(($spine_last - $spine_first) / 10.0))}]
set spine_step [expr {($spine_last - $spine_first) / $spine_intervals}]
set spine_straps [dict create VDD {} VSS {}]
for {set index 0} {$index <= $spine_intervals} {incr index} {
  dict lappend spine_straps [expr {$index % 2 ? "VSS" : "VDD"}] [expr {$spine_first + $index * $spine_step}]
}
dict for {net centres} $spine_straps {
  add_m8_straps $net $spine_width $centres
}

# M8 over the slices
# Each row of slices gets a pair of 0.96 um straps about its centre line,
# VDD below and VSS above, and pairs of 0.24 um straps every 10 um from it,
# no nearer than 2 um to the row's edges. A grid takes one via rule for each
# pair of layers, so the strap widths set the rows of cuts in the stacks to
# the slices' pins: two or three on the 0.24 um straps, and at most six on the
# centre pair (see Vias). The generator keeps 0.96 um straps more than 1 um
# apart, not the LEF's 0.5 um.
set centre_width 0.96
set centre_gap 1.04
set pair_width 0.24
set pair_pitch 10.0
set edge_clearance 2.0
set half_pair [expr {($centre_width + $centre_gap) / 2}]
foreach bottom $row_bottoms {
  set top_edge [expr {$bottom + $slice_height}]
  set centre [expr {$bottom + $slice_height / 2}]
  foreach {net line} [list VDD [expr {$centre - $half_pair}] VSS [expr {$centre + $half_pair}]] {
    add_m8_straps $net $centre_width [list $line]
    set centres {}
    foreach direction {-1 1} {
      for {set y [expr {$line + $direction * $pair_pitch}]} \
          {$y - $pair_width / 2 > $bottom + $edge_clearance && $y + $pair_width / 2 < $top_edge - $edge_clearance} \
          {set y [expr {$y + $direction * $pair_pitch}]} {
        lappend centres $y
      }
    }
    add_m8_straps $net $pair_width $centres
  }
}

# Vias
# Stacked vias from M5 to M8 keep 0.1 um between cuts, above the 0.078 um
# that V6 needs, and M8 to M9 keep 0.114 um. The spine's stacks have two rows
# of cuts, so that its M6 stays open for the buses along the spine.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.1 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The stacks to the slices' M5 pins take at most six rows of cuts: ten rows
# under a 0.96 um strap left M6 pads 0.954 um tall, and M6 may be at most
# 0.64 um wide (M6.W.2). Six rows at 0.1 um make pads of about 0.56 um.
define_pdn_grid -name slices -macro -cells bin_slice -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.1 -max_rows 6

pdngen
