Top global route and the spine's height
=======================================

The first global route of the top ran on the clock-tree database of placement
run 5 (a spine of 68 rows, 18.36 um). It overflowed badly and kept overflowing
through the router's extra rounds, so it was stopped: its first routes
overflowed by 1,049,294 tracks on 113,627 gcell edges, and 185,314 tracks on
124,099 edges were still over in round 23 of 50 (quoted in the tool notes in
``tools/``).

Cause
-----

All of the top's logic sits in the spine, and its horizontal wires have M2, M4
and M6 there, about 1,000 tracks across a spine of 18 um after the share kept
back for the detailed router. The buses that cross the spine's middle (the L2
bus, the crossbar's links to the far slices, the spill links into the AXI
master and its read data to the drain unit) come to some 1,600 wires by our
count of their widths, so the router has to lift most of them onto M6 over the
slices. The spine had been sized from the synthesized area, and repair added
18% to it, so it also ran at 75% and placement itself missed by 100 ps.

Experiments
-----------

Each variant ran through placement and a global route without the clock tree,
in a scratch copy of the flow (first routes, then the overflow after the
router's last round). The first five took the netlist of 07:31, the last the
one of 07:52:

================================================= ========== ========== ==========
variant                                           placed WNS first      last
================================================= ========== ========== ==========
84 rows, density 0.75, 20% / 10% kept back        -22.6      681,356    127,712
84 rows, density 0.60, 20% / 10% kept back        -155.8     739,033    (stopped)
98 rows, density 0.65, 20% / 10% kept back        -48.1      764,926    (stopped)
84 rows, no fences, 20% / 10% kept back           -3.7       560,488    43,873
84 rows, density 0.75, nothing kept back          -36.1      504,792    19,654
118 rows, density 0.75, nothing kept back         -31.6      399,017    246
================================================= ========== ========== ==========

A lower placement density makes it worse, and 98 rows at 0.65 gained nothing
over 84 rows at 0.75. Keeping 20% of M2 to M5 and 10% of M6 and M7 back cost six
times the overflow. The fences cost some as well, but they are what holds the
units in the plan's order, so they stay. Only a spine of 118 rows (31.86 um)
comes close to routing, with 246 tracks over in the end and every layer below
67%. Its utilisation over spine and channels is 40% of the placed cells,
against the specification's 54%, so the flow keeps the spine sized for 54% of
the placed area (84 rows, 22.68 um) until that is decided. It keeps no tracks
back, and the AXI pins were moved east over slice 2 (placement record, run 6).

Result
------

The global route of the full flow (placement run 6, clock tree run 3, 62,171
nets) ends with the layers used at 67.33% (M2), 51.38% (M3), 74.95% (M4),
41.08% (M5), 32.32% (M6) and 25.93% (M7), a total congestion of 10,283 on
9,648 gcell edges short of free tracks, and its tightest area at (288.4,
119.7) to (290.7, 122.0) um at 200% of what detailed routing can fill, with
28.2% of the die above 100% (quoted in the tool notes in ``tools/``).

By place, 78% of the overflow lies between 205 and 492 um from the west edge,
that is under and beside slices 1, 2, 5 and 6, where the spill links of all
eight slices meet the AXI master and its pins. Of the total, 3,805 lie over the
south slices and 2,731 over the north ones, on M6 and M7, and 3,747 in the
spine. The tightest spot is the north edge of the spine under slice 1. The west
end (the lanes and the L2 input bus at the pins) adds 902.

This is the case that the design review foresaw for the centre, and it is not
closed: the router says that detailed routing is unlikely to finish clean.

Timing on the global routes collapses, because the crowded nets take long
detours, and the clock tree with them. Before repair the worst path ran from
the crossbar to the link registers of slice 7, 250 um apart, through buffers
that each drove 22 to 35 fF::

  u_entry_xbar.g_slice[7].link_word[33] -> u_slice_link7.entry_data[33]   -561.8 ps

The clock, which met every target on placement estimates (clock record, run
3), came out of global routing with the west half of the spine 17 ps later
than the east half and each quarter's registers spread over 80 to 90 ps:

=================================== ========= ============= =======
figure (slow corner, ps)            placed    global route  limit
=================================== ========= ============= =======
tap skew                            1.2       22.0          20
domain skew                         32.2      134.7         100
insertion                           461.7     646.8         595
=================================== ========= ============= =======

Repair on those routes then made it worse (setup -488 ps, hold -50 ps, 17,140
hold buffers or 10.3% of the cell area, and 201 ps of domain skew at the end of
the stage). The root of the H-tree is now a pair of buffers, one for each half
of the spine, so that the two branches are nets of their own and of one length.
Run again so, the stage ended with a total congestion of 11,460, a tap skew of
15.3 ps at the slow corner and 10.0 ps at the fast one, but still 187 ps of
domain skew and 679 ps of insertion, setup at -575 ps, hold at -64 ps and
14,503 hold buffers (9.1%).

The same flow on the spine of 118 rows
--------------------------------------

The scratch copy took the 118-row floorplan on through the clock tree and the
global-route stage with the paired root. The tree met its targets on placement
estimates (tap skew 1.7 ps, domain skew 29.6 ps, insertion 448 ps at the slow
corner) and setup missed by 7 ps. Global routing ended with a total of 217
over, and the tree kept within its limits on the global routes:

=================================== ========= ========= =======
figure (ps)                         slow      fast      limit
=================================== ========= ========= =======
tap skew                            9.0       9.6       20
domain skew                         84.4      81.2      100
insertion                           566.2     383.7     595
=================================== ========= ========= =======

Timing on those routes still failed by 428 ps, in every unit. The worst path
runs from a link register of slice 5 into the slice's ``entry_tile[5]`` pin
beside it, through buffers that each drive 19 to 40 fF, so the router took the
net a long way round even where it had room. That points at the way into the
slices' pins, which stand on M3 and M5 along the spine-facing edge under an
obstruction of M1 to M5 over the whole slice, rather than at the spine's
capacity. In that path the inverter between the link register (220 um from the
west edge) and the pin (177 um) stood in the centre channel at 327 um: logic
that only feeds slice pins belongs to no fence, and the fences leave it little
room in the spine. Fencing such logic with its unit was tried on the 84-row
spine and left the congestion as it was (474,499 tracks on the first routes and
10,792 after 22 rounds, against 450,897 and 9,176 without), so it was not kept,
and its effect on the routed timing was not measured.

Not checked
-----------

Detailed routing and the GDS: neither floorplan gives global routes that
timing can close on, so the detailed router was not started.
