Top static drop: where the slices' current enters the grid
==========================================================

Read: the grid analysis files of top sign-off run 2 (``ir/VDD.current.csv``,
``ir/VDD.voltage.csv`` and their VSS twins, on the layout of the route-12
record), and the same layout analysed by the layout tool's grid analysis
(``scripts/ir_stand_in.tcl``) with the sign-off's feed points, instance powers
and layer resistances.

What the sign-off reports
-------------------------

Run 2 gave 3.30% on VDD and 3.87% on VSS against the top's 2.5%. The worst
pins are the slices themselves, one "pin" each at the slice's centre, and
every slice of a row reads the same, whatever its column::

  VDD  north row (u_slice0..3, y = 184.68 um)  0.68384 V   16.2 mV  2.31%
  VDD  south row (u_slice4..7, y =  48.60 um)  0.67692 V   23.1 mV  3.30%

The drop does not follow the bumps (a slice at the west edge reads as one in
the middle) but the slice's position against the M8 straps: a row whose
centre line has an M8 strap of the rail within 0.5 um reads 16 mV, a row
whose centre lies between two straps of the rail reads 23 to 27 mV.

The current map shows why. Summed over the M7-to-M8 cuts inside u_slice4,
the 98.7 mA that the slice draws on VDD (its recorded 69.1 mW) leaves by M8
row as follows::

  M8 row (um)   4.1  14.1  24.1  34.1  44.1  54.1  64.1  74.1  84.1  94.1
  mA            0.3   1.1   4.0   9.8  34.2  36.4   9.6   2.4   0.6   0.4

Seventy per cent of the slice's current leaves through the two rows beside
its centre line (y = 48.6 um). The sign-off feeds each slice's whole current
in at the middle of its M5 supply straps, so that it runs along the 0.12 um
straps (0.46 ohm a square, 39 ohm between two rows of stacks) to the few
stacks near the middle. Inside the slice the current is drawn where the
cells and SRAMs are, over the whole 97.2 um of every strap, from M1 and M2
rails that join the straps every 0.54 um; the slice's own analysis (0.21%
and 0.30%) covers that part.

The layout tool's analysis
--------------------------

The layout tool's grid analysis spreads a hardened block's current over its
supply pins. On the same database, with the sign-off's 1,496 feed points,
its 622,602 instance powers (572.7 mW with the slices' recorded power) and
its layer resistances (M8 and M9 at M7's 0.401 ohm a square), the same slice
sends between 8.5 and 13.8 mA through each M8 row, and the worst drops are::

  VDD  2.20% (15.4 mV), at the spine's west end (row end cell at 0.1, 98.5 um)
  VSS  2.42% (17.0 mV), at u_slice4

Both are within the top's 2.5%, with little to spare on VSS. Zeroing one
group of layers at a time in the same analysis split the VDD figure:
without the M5 straps' resistance it fell to 1.10%, without M6, M7 and the
M5-to-M8 cuts to 1.85%, without M8, M9 and their cuts to 2.08%. So the spine's
M5 straps (0.216 um every 5.4 um) carry most of the drop at the spine's west
end, where the lanes, the crossbar and the sequencer stand.

Conclusion
----------

The sign-off's figure at the slices comes from where it feeds their current
in, not from the top's grid, and it stays open on the pending list as a
tool row. ``make ir-stand-in`` runs the layout tool's analysis as the own
check that stands in (limit 2.5% per rail); ``make checks-faults`` runs it
with eight feed points only, where it fails (over 400%). The stand-in is
no sign-off: its model of a slice is as coarse in the other direction, since
it spreads the current evenly over the pins whatever the slice's own layout.

On the top of sign-off run 4 (route 14 with the ECO stage), with that run's
instance powers (572.9 mW), ``make ir-stand-in`` gives::

  ir: VDD pass 2.47% (17.3 mV) at most 2.50%, worst input314 at 0.4, 98.5 um
  ir: VSS pass 2.42% (17.0 mV) at most 2.50%, worst u_slice4 at 80.5, 48.6 um

The VDD figure rose from 2.20% on the route-12 top with the new port buffers
at the spine's west end, where the spine's M5 straps carry most of the drop.
Both rails now pass by under 0.1 point.
