Area, threshold and channel targets
===================================

``scripts/check_targets.tcl`` reads a level's DEF in OpenROAD and holds it to
the targets that sign-off does not measure. Taps, fillers and decaps are left
out of the cell counts, and taps count towards utilisation only. Hold buffers
are the repair's ``hold*`` instances and the kit's HB delay cells, which the
flow releases only for hold repair.

================= =================================================== ================
target            figure                                              limit
================= =================================================== ================
slvt_share        SLVT cells over all cells                           at most 32%
hold_buffer_area  hold-buffer area over cell area                     under 10%
utilisation       cell and tap area over the outline less macros      54%, within 4 points
channel_width     gaps between neighbouring slices of a row (top)     at most 12 um
================= =================================================== ================

``make bin_slice-targets`` on ``build/bin_slice/5_placed.def`` (placed, before
the clock tree and hold repair)::

  PASS  slvt_share         0.5% (146 of 30820 cells, at most 32%)
  PASS  hold_buffer_area   0.00% (3 cells, 0.2 of 6514.5 um2, under 10%)
  PASS  utilisation        56.1% (6584.8 um2 of cells over 11729.9 um2, 54% +/- 4)
  check_targets: PASS

Two planted faults, each in a copy of a DEF:

=============================== ======================================= ===========
copy                            target                                  result
=============================== ======================================= ===========
slice, every R cell made SL     slvt_share 95.4%                        fail
top trial floorplan, slices 3   channel_width 4.13 to 14.13 um          fail
and 7 moved 10 um east
=============================== ======================================= ===========

The first is part of ``make checks-faults``. The second was made from a trial
placement of the top with placeholder slices, which is not a product of the
Makefile, by this command::

  awk '$2 ~ /^u_slice[37]$/ && $3 == "bin_slice" { $7 += 10000 } { print }' TOP.def > wide_channel.def
  DESIGN=tile_sorter SLICE_VIEWS=VIEWS DEF=wide_channel.def openroad -no_init -exit scripts/check_targets.tcl

::

  FAIL  channel_width      4.13 to 14.13 um over 6 channels, widest u_slice2-u_slice3 (at most 12 um)

The same trial placement, unchanged, gives channels of 4.13 um and a top
utilisation of 67.6% (7,703 um2 of cells over 11,403 um2 of spine and
channels), which fails the 54% target. The hold-buffer share has not been seen
above its limit, and it has no figure after hold repair yet.

Routed levels
-------------

``make tile_sorter-targets CHECK_SOURCE=final`` on the final top (route 14
with the ECO stage)::

  PASS  slvt_share         9.2% (6348 of 68904 cells, at most 32%)
  PASS  hold_buffer_area   8.64% (15513 cells, 998.3 of 11552.6 um2, under 10%)
  FAIL  utilisation        42.1% (11741.4 um2 of cells over 27881.6 um2, 54% +/- 4)
  PASS  channel_width      4.03 to 4.03 um over 6 channels, widest u_slice1-u_slice2 (at most 12 um)

The top misses the 54% target because its spine has 144 rows, which it needs
to route (route records). The routed slice gave 1.6% SLVT, 3.0% hold buffers
and 60.8% utilisation on its final DEF.
