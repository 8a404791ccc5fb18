Table of cuts of the spine
==========================

The spine's height is set by the wires that cross it, so we count them with a
table of cuts before the layout tool sees them. ``scripts/spine_cuts.py``
reads a synthesised netlist, places each unit from a plan file the way the
region script claims the spine, places the top pins the way the pin script
does, and counts the wires at every cut. ``scripts/spine_cuts_plan_1_0.toml``
holds release 1.0, and ``scripts/spine_cuts_plan.toml`` holds the committed
floorplan of the spill chain (the crossbar fenced whole with a quarter more
room, the chain in its own band, the L2 stations in the north channels, and
the pins as the pin script places them). The tables are written by
``make doc/spine_cuts.inc``, which reads the committed floorplan at 88 and at
122 rows. The route figures below were counted from the route guides of each
layout's global-route database in the layout tool, with the same cut
positions.

How the table counts
--------------------

Each named register goes to the unit its name matches. Unnamed logic joins
the unit that all of its loads lie in, and shared logic goes with the unit
that most of its neighbours belong to. A net crosses a vertical cut when the
shortest span that touches all of its units and pins contains the cut. A unit
in a north channel (the L2 stations) takes no slots of the spine, and a bus
that the plan moves over a slice row is counted on M6 over that row.

At each column boundary the spine's demand is the crossing wires, the four M6
tracks of the H-tree and the spine's own wiring. The own wiring is a base at
every cut plus a term for each unit that the cut passes through. Both are
scaled by the fill times the rows, which is the cells per um of the spine's
width (61.1 on the 122-row route where they were measured). Whatever exceeds
70% of the spine's M2, M4 and M6 tracks is taken over the slice rows, half
over each, as the router does. Those detours then climb through both edges on
M7, once down and once back for every 48 um that they run over a row.

Along each edge, a segment counts the slices' pins on their own layer (M3 or
M5), the hops between the link band and the rest of the spine, the M7 drops
from top pins and buses over the rows, and the detours' climbs. The M7 tracks
over a supply pin of a slice are left out, which leaves 1,959 of 2,430 tracks
over a slice.

Layouts behind the table
------------------------

These are the layouts of the outline record (*Release 1.1: the spill chain*):

========= ======= ==== ============================ ================ ==========
layout    commit  rows floorplan                    overflow before  setup at
                                                    and after repair global
                                                                     route (ps)
========= ======= ==== ============================ ================ ==========
attempt 1 18db91a 88   stations as slabs in the     373 / 2,317      -202.8
                       crossbar, L2 stations in
                       the spine's top rows
attempt 2 d18f06f 88   chain band, crossbar fenced  9 / 15           -211.5
                       whole with 1.25 room, L2
                       stations in the north
                       channels
attempt 3 2fde409 88   as attempt 2, crossbar in    11,728 / 10,185  -455.8
                       four parts by column         gcell edges
122 rows  bee8f82 122  attempt 2's, crossbar whole  14 / 2           -48.9
========= ======= ==== ============================ ================ ==========

The 122-row layout is the committed floorplan (634.18 x 227.34 um). Its first
routes overflowed by 132,550 tracks, it routed with no marker, and the flow
ended at +29.1 ps of setup. Attempt 3's database was overwritten, so only its
reports are left, and its crossbar split was taken back in bee8f82. Its
global-route log ends with::

  [INFO GRT-9038] Overflow: 11728 tracks on 10869 gcell edges, 10869 edges short of tracks.
  [INFO GRT-9011] Tightest area (280.4, 94.6) (282.7, 96.9) um: 230% of what detailed routing can fill; 22.2% of the die is above 100%.

Route against the spine's tracks
--------------------------------

We counted the guides of each route that cross the three column boundaries.
The route's demand at a cut is its M2, M4 and M6 in the spine, clock nets
included, plus the nets that it took onto M6 over the slice rows. The L2 bus
over the north row is left out of the latter, because the table counts it on
its own row. The spine has 1,394 tracks on the three layers at 88 rows (528,
495 and 371) and 1,934 at 122 rows (732, 687 and 515).

=================== ============ ============ ============
route               columns 0|1  centre       columns 2|3
=================== ============ ============ ============
attempt 1, spine    1,010 (72%)  942 (68%)    712 (51%)
attempt 1, rows     383          124          27
attempt 2, spine    995 (71%)    947 (68%)    673 (48%)
attempt 2, rows     345          90           12
122 rows, spine     1,270 (66%)  1,090 (56%)  758 (39%)
122 rows, rows      172          32           7
=================== ============ ============ ============

On M2, M4 and M6 the spine held 358, 345 and 292 tracks at columns 0|1 in
attempt 2, and 431, 461 and 378 in the 122-row route. Both 88-row routes
filled the spine to about 70% at the two cuts inside the crossbar and took
the rest over the rows. Over column 1, spine nets lay on M6 over both rows at
up to 339 wires at a time in attempt 2, and crossed the edges on M7 about
1,400 times over each of slices 1 and 5. At 122 rows the spine keeps all but
172 tracks at columns 0|1 and nearly all of them at the other two cuts.

Own wiring
----------

The first pass took the own wiring as a share of each layer's tracks at a fill
of 1, measured on the 148-row route of release 1.0, which is 636 tracks at
every cut at a fill of 0.70. We measured it again as the route's demand less
the table's wires and the H-tree, with the committed floorplan's plan. Its
unit spans agree with the placed cells of the 122-row route within 7 um.

============================== =========== ======= ===========
own wiring (tracks)            columns 0|1 centre  columns 2|3
============================== =========== ======= ===========
first pass, at every cut       636         636     636
attempt 2, measured (88 rows)  853         511     17
122 rows, measured             955         596     97
plan, at 88 rows               781         781     98
plan, at 122 rows              776         776     97
============================== =========== ======= ===========

The plan takes the base from columns 2 and 3, which lie in the gap between the
register block and the AXI master, and gives the crossbar the mean of its two
inner cuts less the base (679 tracks, against 665 in attempt 2). The own
wiring therefore belongs to the crossbar, whose lanes and queues are wired
along all of its length, and is no share of the layers. The first pass's term
was 37 times what attempt 2 shows at columns 2 and 3, and with it the table
read 81 to 94% at 88 rows, which is what set the 122 rows.

Table against route
-------------------

================================ =========== =========== ===========
demand (tracks)                  columns 0|1 centre      columns 2|3
================================ =========== =========== ===========
attempt 2, route                 1,340       1,037       685
table at 88 rows                 1,268       1,307       766
table at 88 rows, over the rows  292         331         0
122 rows, route                  1,442       1,122       765
table at 122 rows                1,263       1,302       765
table at 122 rows, over the rows 0           0           0
================================ =========== =========== ===========

At 88 rows the table keeps every cut within its 70% limit (worst cut 70.0%),
with about 300 tracks of detours at each inner cut, close to attempt 2's 345
at columns 0|1 and more than three times its 90 at the centre. At 122 rows its
worst cut is 67.3% and nothing leaves the spine. Because one figure serves the
whole crossbar, at 122 rows it under-states columns 0|1 and over-states the
centre by about 180 tracks. The match at columns 2 and 3 holds by
construction, since the base was measured there. Against attempt 2, the
122-row terms under-state columns 0|1 by 72 tracks and over-state the centre
by 270 and columns 2|3 by 81.

Along the south edge, at the first gcell row inside the spine (y of 98.0 um),
the routes and the table read:

====== =================== ================== =================== ================
column attempt 2 route     table at 88 rows   122-row route       table at 122
       M3 / M5 / M7        M3 / M5 / M7       M3 / M5 / M7        rows
====== =================== ================== =================== ================
0      1,359 / 607 / 994   846 / 484 / 553    608 / 204 / 461     743 / 484 / 24
1      1,599 / 906 / 1,490 848 / 486 / 1,009  938 / 507 / 1,000   745 / 486 / 0
2      1,343 / 677 / 1,101 897 / 535 / 637    636 / 189 / 655     794 / 535 / 101
3      965 / 392 / 702     847 / 485 / 0      610 / 152 / 312     744 / 485 / 0
====== =================== ================== =================== ================

At 88 rows the table under-states every layer, M3 by up to 751 tracks
(column 1) and M7 by up to 702 (column 3). At 122 rows it over-states M3 and
M5 away from column 1, and shows almost none of the route's M7. The edge terms are
therefore not fit to size the spine, in either direction.

Tryout on attempt 1 of release 1.0
----------------------------------

The release 1.0 netlist, synthesised again from 47ec8ad, with attempt 1's
geometry (74 rows, fill 0.71, AXI pins over slices 1 and 2 on every fourth M7
track) and attempt 2's own-wiring terms, wants 1,819 tracks at the centre cut
against 821 at 70%. The 998 tracks of excess, mostly the 596 spill links and
the 288 wires of the L2 bus, must leave the spine. Over a slice only M6 and M7
are free, so they run on M6 over the rows and climb through the edge on M7
over slices 1, 2, 5 and 6. Columns 0|1 add 260 more.

================== ==================== ====================
edge segment       north M7             south M7
================== ==================== ====================
column 1           2,113 / 1,959 (108%) 2,425 / 1,959 (124%)
column 2           2,425 / 1,959 (124%) 1,688 / 1,959 (86%)
under the crossbar 2,708 / 2,829 (96%)  2,975 / 2,829 (105%)
================== ==================== ====================

**The tryout shows an overflow at the slices' edges over slices 1, 2, 5 and
6, but on M7, not on M3 and M5.** The release's worst edge gcells were on M3
and M5 over slices 2 and 6 (x of 400 to 450 um), and on those layers the table
reads at most 21%. The table does not give the M3 and M5 that a climb takes
inside the link band before it reaches M7, so the release's M3 and M5
overflow is still not reproduced.

Outcome
-------

The table passes the committed floorplan at both heights. At 88 rows it reads
70.0% at worst, and the three 88-row routes agree that wiring alone nearly
fits there, because global routing converged to 9 tracks before repair and 15
after in attempt 2. None of them met setup, however (-202.8, -211.5 and
-455.8 ps at global route). Attempt 2 missed on the crossbar's allocator
loops, whose queues the thin spine stretched over 270 um, and attempt 3 on
the lanes' path through the split crossbar to the far queues. That limit is
timing, which the table does not measure.
At 122 rows the table reads 67.3%, and the route closed with no marker and
setup met. The table therefore cannot tell 88 rows from 122, and it gives no
sizing. The spine stays at 122 rows because that is the only height that has
routed with setup met. No height between 88 and 122 rows was tried.

What was not checked
--------------------

* The edge terms on M3, M5 and M7, as above.
* Attempt 3 has no guide counts, because its database is gone.
* The 122-row own-wiring terms come from the same route that the table is
  compared with at 122 rows, so only the split between the inner cuts tests
  the table there.
* The detour length of 48 um is a mean over column 1 of attempt 2 and of the
  122-row route (31 to 73 um). The 122-row part was read at y of 120.8 um,
  the 88-row spine's north edge, which lies inside the 122-row spine, so it
  is unchecked.
* The route figures are guide counts, so a net that the router would take on
  a layer change inside one gcell counts once on each layer.
* Repair and hold buffers are in the route's figures but not in the table's
  wires, which shifts them into the own-wiring term.
