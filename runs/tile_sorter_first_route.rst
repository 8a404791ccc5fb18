Top: first detailed route and the density of the spine
======================================================

The first detailed route of the top (run ``tile_sorter-groute-7`` taken on to
detailed routing) stopped after seven rounds with 9,887 violations. The router
gave up on its own, because the count fell too slowly (8,736 to 8,577 in 16
passes); most of what was left were end-of-line keep-outs on M2 (2,072) and M4
(1,853) and shorts on M3 (1,249). Extraction then refused the shorts, so the
stage saved no database (the router's and the extraction's messages are quoted
in the tool notes in ``tools/``). The global routes had overflowed by only 14 tracks.

Cause
-----

The markers are not spread over the die. Counted in 20 um columns, 9,500 of
them lie in the spine between x = 80 and 160 um (the crossbar) and between 320
and 440 um (the AXI master). Cell area over the spine's rows in the same
columns, on the global-routed database:

========== ======= ======= ======= ======= ======= ======= =======
x (um)     80      100     180     340     380     520     600
========== ======= ======= ======= ======= ======= ======= =======
run 7      0.84    0.91    0.91    0.86    0.88    0.11    0.08
run 8      0.61    0.73    0.61    0.64    0.70    0.68    0.15
========== ======= ======= ======= ======= ======= ======= =======

The placement regions were sized to fill each unit's share of the spine to
0.5, and the global placer, at a target density of 0.75, packed each unit into
part of its region. Repair, the trees and the hold buffers then grew the cells
in place (7,952 um2 in the regions, 10,830 um2 at global route), so the
crossbar and the AXI master ended near 0.9, where the router cannot reach the
pins on M2 to M4. The east third of the spine held almost nothing.

Fix
---

The regions are now sized to 1.08 times the share of the spine that all of the
top's cells take (a fill of 0.45), so that the units reach the east end, and
the placer's target density is 0.5, so that each unit spreads over its region
(run ``tile_sorter-groute-8``).

=================================== =============== ===============
figure on the global routes         run 7           run 8
=================================== =============== ===============
setup WNS (ps)                      -286.1          -163.3
setup TNS (ps)                      -109,671        -30,312
hold WNS (ps)                       8.0             -13.9
hold buffers, share of cell area    8.6%            4.7%
cell area (um2)                     10,830          11,774
overflow (tracks)                   14              268
tap skew, slow (ps)                 41.4            7.7
domain skew, slow / fast (ps)       134.1 / 127.1   119.5 / 96.7
insertion, slow (ps)                595.1           592.3
=================================== =============== ===============

Setup also came from -286 to -163 ps and the hold buffers nearly halved. That
gain has not been split into its causes. The overflow rose to 268 tracks,
mostly on vertical edges near x = 120 and 360 um.

Taller spine
------------

Run 8 went to detailed routing and fared worse than run 7: the router began
at 409,567 violations (111,000 for run 7), spread along the whole spine from
x = 80 to 480 um, mostly shorts on M2, M4 and M6, and stopped with 16,770
faults. With the units spread out, the spine's horizontal tracks ran short
everywhere, where before they had run short only at the dense units. The
global router takes every track (no reserve, see the supply-stack record), so
an overflow of 14 to 268 tracks at global route still leaves the detailed
router no room.

Runs 9 and 10 carry the spine RTL changes (lanes count their own queue room,
the sequencer registers the queue heads) and began their detailed routes at
202,000 and 148,000 violations; both were stopped, run 9 at 67,000 after
four rounds and run 10 after two rounds that went up. Run 11 then gives the
spine more rows: sized for 34% (144 rows, 38.9 um) instead of 42% (110 rows),
with regions filled to at least 0.4 and a placer density of 0.55. That adds
31% to the spine's horizontal tracks and 9.2 um to the outline's height
(656.6 x 233.3 um).

=================================== ========= ========= ========= =========
figure on the global routes         run 8     run 9     run 10    run 11
=================================== ========= ========= ========= =========
spine rows                          110       110       110       144
placer density / region fill        0.5/0.45  0.5/0.45  0.62/0.5  0.55/0.4
setup WNS (ps)                      -163.3    -92.0     -87.5     -50.0
setup TNS (ps)                      -30,312   -7,485    -4,350    -111
hold WNS (ps)                       -13.9     1.8       2.6       10.1
hold buffers, share of cell area    4.7%      7.9%      7.9%      8.1%
overflow (tracks)                   268       71        111       47
densest 20 um of spine              0.81      0.86      0.92      0.75
tap skew, slow (ps, limit 20)       7.7       11.7      15.4      14.0
domain skew, slow (ps, limit 100)   119.5     177.6     92.5      60.1
insertion, slow (ps, limit 595)     592.3     653.3     554.0     523.7
=================================== ========= ========= ========= =========

The 54% utilisation target is missed further by this, and stays listed as
open. Run 9 and run 10 differ only in the placement settings, yet their clock
figures lie 85 ps apart: the trees below the quarter taps follow the global
routes, which the H-tree's wires do not yet fix (H-tree record).

Routes of the 144-row top
-------------------------

The first detailed route of run 11 began at 37,681 violations and the router
stopped after two rounds with 5,053, which it said it could not move (markers
at pins, obstructions and supply wires). 1,245 were M3 shorts, 153 at each
slice: the slice's abstract blocked every layer 23 nm past its outline, over
the way into each M3 pin on its edge. The abstract's obstructions are now cut
back to the outline (views of the slice).

Run 12 (the same placement settings, the clipped abstract) then routed down
to a few hundred markers::

  rounds   0       1       2      3      4      5    6    7    8    9
  markers  45,785  33,670  8,601  3,547  1,136  529  512  503  501  421

From the sixth round on the count fell by a few markers a round, so the stage
stops the router after ten rounds, mends what it can in place (432 to 405
markers) and calls the router once more from those wires (168 left after 20
rounds, 173 after mending). Extraction refused the 152 shorts among them, so
the route and final stages now report on placement estimates when that
happens and the layout goes on to GDS and sign-off. This run's second call was
made in a session of its own from the first call's DEF, because the first
session had ended on the extraction before the stage had the second call.

Nearly all of the last markers (159 of 168) lie where the AXI port's wires
reach the north edge, at x = 480 to 520 um and y above 220 um, mostly shorts
and spacing on M5 to M7 of ``axi_rdata`` nets. The pin script packs all 706
north pins between x = 311 and 491.5 um, over slice 2 alone and up to the
channel between slices 2 and 3, at 0.26 um; repair buffers stand in that
channel (global-route timing record). An ECO that tore up the 188 nets named in
the last report and routed them again left 380 markers, so it was not kept.

Next steps, not run: spread the AXI pins over slices 1 and 2 as the plan has
them, away from the channel, and keep the channels' tops free of buffers.

The session of the second call read the layout from DEF, which does not carry
the database's supply connection rules, so the fill cells of the final stage
first stood on no supply (the sign-off's grid check found 1,093,930 such pins).
The rules were given again to that database before the final stage. The make
flow routes in one session and does not meet this.

Port buffers in the spine (route 14)
------------------------------------

The channel held the AXI port's buffers. Counted on the route-12 database, 622
cells stood in the top 33 um of the 4 um channel between slices 2 and 3, most
of them the buffers that ``buffer_ports`` and the repairs had put at the pins
and that legalisation could place nowhere nearer. Each of the 697 switching
AXI ports now has its buffer in the spine's top rows straight below its pin
(the 265 input buffers moved there, 432 output buffers added), and the wire
from buffer to pin, about 100 um on M7 over the slice, is kept from later
buffering. Cells north of the spine's top fell from 3,782 to 2,632 at the
placed stage, and the rest are the channels' own logic and taps.

A first run also spread the pins evenly over slices 1 and 2 and repaired
slews again after global routing. The spread put the write data pins up to
200 um west of the AXI master, whose outputs then missed setup by 90 ps at
global route, and the second slew repair buffered 22,342 nets, whose
legalisation cost about 100 ps of setup and 60 ps of hold (run
``tile_sorter-groute-13``). Both were undone. With the pins as before:

====================================== ============ ============
figure                                 route 12     route 14
====================================== ============ ============
global route overflow (tracks)         47           0
setup at global route, SS (ps)         -50.0        -16.2
hold at global route, FF (ps)          +10.1        +15.0
router markers after the first call    405          0
router markers at the end              173          0
setup / hold, extracted (ps)           refused      +9.2 / -0.0
cell area, routed (um2)                11,537       11,739
hold buffers, share of cell area       7.75%        8.5%
====================================== ============ ============

The route-14 top came from ``make tile_sorter-gds`` in one session, 26 minutes
from floorplan to GDS at 8 threads. Its extraction put 45 pins over the 320
ps slew limit at SS.
