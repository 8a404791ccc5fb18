# Power grid: M1 and M2 rails and M5 straps in the spine and channels, an M8
# and M9 mesh over the whole outline, and stacks from M8 down to the slices'
# M5 supply pins. The grid is sized for 2.5% drop at the top with the slices'
# SRAMs alone drawing 2.5 W/mm2, fed from 16 um bumps on a 40 um grid for
# each rail.

set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the top's supply pins, under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Spine and channel straps on M5
# The spine's logic draws about 5 W/mm2 at 70% fill, more than a slice, and
# its rails reach M8 only through these straps, so they are 0.216 um wide and
# alternate every 2.7 um (every 10.8 um with 0.12 um straps the spine's far
# rows dropped 25 mV). Each channel gets one pair of its own, because the
# regular straps miss the 4 um channels.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
foreach west {0 1 2} {
  set west_box [[[ord::get_db_block] findInst [dict get $slices $west]] getBBox]
  set channel_west [micron [$west_box xMax]]
  add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 1.104 -pitch 100.0 \
    -offset [expr {$channel_west + 1.4}] -number_of_straps 1
}

# Mesh
# M9 runs north-south in pairs under the bumps: VDD straps 10 um either side
# of each VDD bump column (x = 20 mod 40) and VSS straps likewise about the
# VSS columns (x = 0 mod 40). M8 runs east-west every 5 um, VDD and VSS in
# turn, with one pair inside the spine.
# Offsets give strap centres.
set m9_width 3.2
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch 40.0 \
  -spacing [expr {20.0 - $m9_width}] -offset 15.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch 40.0 \
  -spacing [expr {20.0 - $m9_width}] -offset 25.0 -starts_with POWER
set m8_width 1.6
set m8_offset [expr {fmod($spine_centre - 2.5, 10.0)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch 10.0 \
  -spacing [expr {5.0 - $m8_width}] -offset $m8_offset -starts_with POWER

# Vias
# Stacked vias from M5 to M8 keep 0.1 um between cuts, above the 0.078 um
# that V6 needs, and M8 to M9 keep 0.114 um.
# The M5 to M8 stacks have two rows of cuts, far fewer than an M8 strap holds.
# With cuts over the whole 1.6 um strap, their M6 pads cut every M6 track
# under it every 2.16 um over the slices. That took 31% of M6 there, and all of
# it under the strap just inside each slice's spine-facing edge, where global
# routing overflowed most.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.1 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The mesh reaches each slice's M5 straps by stacks where M8 crosses them.
define_pdn_grid -name slices -macro -cells bin_slice -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.1 -max_rows 2

