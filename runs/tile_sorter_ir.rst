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

A grid for the slices' current at their centre lines
----------------------------------------------------

The sign-off feeds a slice's current in at the middle of its pins, but the
figure it gives follows the top's grid, as run 4 already shows. A row whose
centre line has an M8 strap of the rail within 0.6 um reads 16.2 mV, and a
row whose centre falls between two straps of the rail reads 23.1 to 27.1 mV.
Even in the better row, the 56 mA that leaves by the strap beside the centre
line passes stacks of two cuts a level, about 14 ohm each at the sign-off's
cut resistances (7.6 mV at x = 80.7 um). So we laid out the top's
grid for a slice's current entering at its centre line and judged each try
with ``signoff run --only ir`` on the route-14 top of run 4 with its supply
wiring rebuilt by the try's grid script (each in a copy of the configuration
that names the try's DEF, and the try's feed points where they changed).

Each try ran at ``-j 2`` and took 22 to 25 minutes, most of it in the power
check that the ir check waits for. The same command on run 4's own DEF gave
run 4's figures again (3.2973% and 3.8727%). Note that a first such run in an
empty build folder, without the slice's own sign-off report
(``build/signoff/bin_slice/report.json``), gave the slices no power at all
(20.1 mW in all, against 572.9) and passed at 2.25% and 1.48% without a
warning. Copy that report in before an ``--only ir`` run.

Try 1: a strap pair on each row's centre line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of slices got a 0.96 um VDD and VSS pair of M8 straps about its
centre line, 1.04 um apart (the generator drops the second strap of a pair
at 1.0 um, whatever the LEF's 0.5 um). Every 10 um from that pair runs a pair
of 0.24 um straps. A grid takes one via rule for each pair of layers, and a
macro grid with straps of its own takes M8 over the slices from the top's
grid and leaves the channels' M5 straps without stacks, so all M8 straps
stay in the top's grid and their widths set the rows of cuts: ten rows on
the centre pair, two (V5, V6) or three (V7) on the others. The spine kept
its 1.6 um M8 straps every 5 um, and its M5 straps became 0.408 um wide over
the west end.

The centre pair now carries 66 to 77% of a slice's current, where the strap
nearest the centre line had carried 55 to 57%. VDD passed and VSS did not::

  drop/VDD 2.1859 % (at most 2.5), 15.3 mV at u_slice4 (80.712, 48.6)
  drop/VSS 2.5551 % (at most 2.5), 17.9 mV at u_slice0 (80.52, 184.676)

The worst VDD slice stands where M8 runs 15 um to the next VDD strap on M9
(x = 80.7 um, between the straps at 65 and 95 um). u_slice0 is worst on VSS
because the VSS bump column on the west edge had no strap under it at all.

Try 2: M9 straps through the bump columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 2.4 um strap of the other rail now runs through the middle of each bump
column (VSS at x = 20 mod 40, VDD at x = 0 mod 40), which the bumps do not
touch, so no point of M8 lies more than 7 um from an M9 strap of its rail. A
3.2 um strap there was dropped by the generator, 1.8 um from the pairs. A VDD
strap also ran along the west edge. The feed points stayed the same::

  drop/VDD 2.0174 % (at most 2.5), 14.1 mV at u_slice5 (245.88, 48.6)
  drop/VSS 2.3504 % (at most 2.5), 16.5 mV at u_slice0 (80.52, 184.676)

Both pass, but the spine's west end reads 12.2 mV on VDD at input314
(0.378, 98.55 um), where the port buffers at the edge draw through 3.7 um of
rails to the first VDD strap at x = 4.05 um and then 5.5 um of M5 to the
first VDD strap on M8.

Try 3: the spine's edges
~~~~~~~~~~~~~~~~~~~~~~~~

The spine's M5 straps start with VDD at the west edge (x = 0.6 um), and its
M8 straps are spread evenly with VDD outermost at both edges of the spine,
0.5 um inside them (nine straps where there were eight). The slices read the
same, and the spine's VDD fell from 12.2 to 8.0 mV. Its VSS rose from 9.3 to
13.2 mV at the same buffers, which now lie 3 um from a VSS strap on M5 and
20 um from one on M9::

  drop/VDD 2.012 % (at most 2.5), 14.1 mV at u_slice5 (245.88, 48.6)
  drop/VSS 2.3487 % (at most 2.5), 16.4 mV at u_slice0 (80.52, 184.676)

Tries 4 and 5: wider M9 and the west-edge VSS column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel cell on the south row's centre line read 8.0 mV on VDD in try 3, so
about half of the slices' 14 mV lay in M8 and M9 outside the slices, on the
way from the centre lines to bump rows up to 20 um away. Try 4 widened each
pair strap to 5.0 um away from its column's centre and put the missing VSS
strap under the west-edge VSS column in place of the VDD edge strap. That
strap takes 22 new feed points, and every pair strap's points move to its new
centre, so the feed points were made again with
``flow/tile_sorter/power_sources.tcl``. Try 5 widened the pair straps to 5.4
um (at 6.0 um the generator dropped half of them) and added a VSS strap on M5
beside the edge VDD strap. Try 5 is the grid now in
``flow/tile_sorter/pdn.tcl``. A last run on the DEF that the committed script
writes, with the committed feed points, gave the same figures::

  drop/VDD 1.6771 % (at most 2.5), 11.7 mV at u_slice4 (80.712, 48.6)
  drop/VSS 1.6914 % (at most 2.5), 11.8 mV at u_slice3 (576.024, 184.676)
  PASS  ir           2 of 2 items passed, 1435 s

Result
~~~~~~

============================ =========== =========== =========== =========== =========== ==========
figure                       run 4       try 1       try 2       try 3       try 4       try 5
============================ =========== =========== =========== =========== =========== ==========
VDD, worst (%)               3.30        2.19        2.02        2.01        1.72        1.68
VSS, worst (%)               3.87        2.56        2.35        2.35        1.75        1.69
VDD north / south rows (mV)  16.2 / 23.1 11.8 / 15.3 11.2 / 14.1 11.2 / 14.1 10.0 / 12.1 9.8 / 11.7
VSS north / south rows (mV)  27.1 / 18.2 17.9 / 14.0 16.5 / 13.2 16.4 / 13.2 12.3 / 9.8  11.8 / 9.5
VDD, spine and channels (mV) 15.8        11.8        12.2        8.0         5.8         5.7
VSS, spine and channels (mV) 10.4        9.1         9.3         13.2        8.6         5.4
M6 tracks taken over a slice 76 (5.0%)   93 (6.1%)   93          93          93          93
M7 tracks taken over a slice 300 (11.9%) 300         300         300         300         300
============================ =========== =========== =========== =========== =========== ==========

A track counts as taken when a minimum-width wire on it would overlap a
supply shape over the slice or stand closer than the minimum spacing. The
figures are for the north row; the south row's slices take 92 M6 tracks.
Of the 93, the ten-row stacks of the centre pair take 33 (16 or 17 each) and
the sixteen 0.24 um straps 3 or 4 each. The M7 count is set by the 150
supply pins a slice has, each crossed by a stack on every M8 strap, and did
not change. In the spine, the ninth M8 strap adds one row of two-row stacks
(about four M6 tracks), and over the west 86 um the 0.408 um M5 straps take
20 of every 112 M5 tracks where the 0.216 um straps took 12.

To see what the router makes of it, we ran the global router alone (no repair,
2 threads) on run 4's clock-stage top, once with its own grid and once with
the new one. The first routes overflowed by 161,832 tracks where they had by
159,548, both ended with 1 track over, and the share of the die above 100%
went from 12.7% to 12.9%. The router's resources fell by 0.4% on M6, 0.2% on
M7 and 1.8% on M5.

The project's stand-in (``scripts/ir_stand_in.tcl``, with try 5's instance
powers and feed points) reads 2.04% on VDD at u_slice4 and 1.75% on VSS at
u_slice6, against 2.47% and 2.42% on run 4's top. It spreads a slice's
current over all its pins, so there the 0.24 um straps carry more of it.

So the cause was the grid. With a grid laid out for the current that the ir
check feeds in at the slices' centre lines, the check passes with 0.8 points
in hand on both rails, so the figures of runs 3 and 4 were the grid's and not
the command's. The "tool:" reason of the pending row tile_sorter:ir no longer
holds, and the runs of tries 2 to 5 each said that nothing fails under it.

Not checked
~~~~~~~~~~~

The new grid has not been through the flow's own global route with repair, nor
through detailed routing. Its narrow M8 straps lie 7.6 um or more inside the
slices' spine-facing edges, clear of the band where global routing had
overflowed, but the centre pair's M6 pads and the wider M5 straps at the
spine's west end were seen by the global router alone. Nor did the sign-off's
DRC see the new M8 and M9 widths and gaps (M8 stays under its 2.0 um maximum
width). The grid script finds the slices, their rows and the spine by query.
The flow's floorplan stage ran with it on the window-64 netlist (144 rows) and
placed every signal pin where it had. On the routed top with the north row
moved down to a 70-row spine and the outline cut to match, it built the grid
without a failed via, but that layout's drop was not analysed, and narrower
slices were not tried.

In the flow
~~~~~~~~~~~

The grid of try 5 then went through the whole top flow on the window-32
netlist (148 rows, drawn H-tree, commit 4e6d206). Global route ended with one
track over and setup at -98 ps, but detailed routing did not converge: its
first round left 206,332 markers and its second 1,138,635, mostly shorts and
spacing on M2, M4 and M6 (38,654 shorts on M6, 30,728 V6 cut-spacing
markers), many of them over the south slices. The same flow with the old grid
(next run) left 45,022 after its first round, as route 18 had. The run was
stopped, and the flow went back to the old grid (commit 2df1cd0), so the
top's drop stays open; the cause is the grid's, not the command's.

Not tried yet: the centre-line stacks with fewer cut rows (the ten-row stacks
take 33 M6 tracks a slice), and the centre pair alone without the 0.24 um
pairs every 10 um, whose stacks cross every M6 and M7 route over the slices.

In the flow, with the drawn tree's tracks clear of the stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route 23 had drawn the H-tree's M6 tracks across the new grid's spine stacks,
since the tree's tracks were chosen before commit fb03f12 made each level step
past tracks that a supply stack crosses. A drawn wire is fixed, so the router
kept trying to route round shorts that it could not mend. The same grid then
went through the whole flow at commit 586846b with the drawn tree (route 30,
8 threads, from an empty build folder): detailed routing fell from 20,259
markers in its first round to none, the ECO stage left none, and the flow's
own setup was +12.0 ps with hold at +9.8 ps.

Reading the kit's DRC deck for M8 and M9 before a sign-off run, the 5.4 um
M9 straps of try 5 are wider than M9's 2.0 um maximum (M9.W.5). Each side of
a bump column now has a 2.0 um strap from 3.4 to 5.4 um out from the
column's centre and a 1.2 um strap from 7.6 to 8.8 um, and the middle strap
is 2.0 um. Two 2.0 um straps do not fit in the 5.4 um, because the generator
drops a strap that stands 2.0 um or less from another (seen at gaps of
1.04 and 2.0 um), and at a wider gap the outer straps of neighbouring
columns meet. So each side has 3.2 um of M9 where try 5 had 5.4, as in
tries 2 and 3. A pad now feeds every strap of its rail that it overlaps, at
the middle of the overlap (``flow/tile_sorter/power_sources.tcl``), 1,536 points
on VDD and 1,449 on VSS. M9 carries no signal, so routing is unchanged: route
31, the flow of that grid, routed with no marker, and its ECO stage ended at
+21.4 ps setup and +10.5 ps hold with none.


An ``--only ir,slack,electrical,equiv`` run on route 31 passed slack (+22.3 ps
setup at SS, +8.9 ps hold at FF), electrical and equivalence. Its drop
figures (0.56% on VDD, 0.94% on VSS, both in the spine) say nothing about the
slices: with only an ``--only power`` run of the slice in the build folder,
the power check gave every slice 0 W (19.1 mW in all), as the note above
warns. The whole sign-off run that follows a whole slice run judges the grid.
