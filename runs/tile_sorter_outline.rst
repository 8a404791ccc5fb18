Top outline at 54% on the slice's basis
=======================================

The top's outline now counts its cells as the slice does: the scan netlist's
standard cells at the floorplan (7,938 um2 at window 32) over the spine and
the six channels. At 54% that is 14,700 um2, which leaves a spine of 74 rows
(19.98 um) beside 2,351 um2 of channels, and an outline of 634.2 x 214.4 um
(135,955 um2, 52.8% with the spine rounded to an even row count). The locked
goal for the top's die area is 140,062 um2, which this die width meets with
up to 96 rows.

All runs below use the window-32 RTL, the slice with its rows one row above
its spine-facing edge, and the route-14 flow (AXI port buffers under their
pins, clipped slice abstract, two-row supply stacks), at 6 or 8 threads.

Where the top's cells come from
-------------------------------

The first window-32 top with the old 148-row spine grew from 38,108 cells
(8,123 um2 with taps) at the scan stage to 69,113 cells (11,383 um2) at global
route, 40%. The stage summaries and the repair logs give the parts:

=========================== ======== ========== ==============================
step                        cells    area (um2) what adds them
=========================== ======== ========== ==============================
scan netlist                38,108   8,123
placement repair            +12,102  +1,134     9,059 buffers on 4,683 long
                                                nets, 1,527 port buffers,
                                                2,068 setup buffers
clock stage                 +11,084  +1,129     7,600 hold buffers, the trees,
                                                setup sizing
global route                +7,819   +997       7,236 hold buffers, sizing
=========================== ======== ========== ==============================

Tracing each hold buffer forward to the pin that it serves, 11,844 of the
15,264 sat on scan inputs, 7,048 of them in the AXI master and 3,722 in the
crossbar. The top's chains were stitched by location before the tree stood,
so that one link in two joined flops on different clock gates' trees. A
typical one (``g_buffer[0].low[127]`` to ``high[127]`` of the AXI master's
spill buffer for slice 1) launched at 241.7 ps and captured at 281.5 ps at
FF, so it needed 15 ps of delay cells for the 15 ps hold margin.

The clock stage now takes each run of top flops between the ports and the
slices leaf by leaf once the tree stands (``scan_order.tcl``). Leaf changes
from link to link fell from 13,119 to 2,434, and on the 148-row top:

=============================== ============== ==============
global route, 148 rows          before         chains by leaf
=============================== ============== ==============
hold buffers                    15,264 (8.4%)  5,099 (3.1%)
cells                           69,113         59,609
cell area (um2)                 11,383         10,877
setup WNS (ps)                  -28.8          -32.4
=============================== ============== ==============

The placement buffers stay: they sit on the spine's long nets (links to the
far slices, the L2 bus, the spill links into the AXI master), which are as
long in any spine.

Attempts at 74 rows
-------------------

**Attempt 1, the route-14 flow with the chains by leaf** (runs 19 and 20 of
the run table). The units' regions
are filled to 0.71 at the start (0.40 at 148 rows). The first run stopped in
the clock stage, where a quarter buffer of the H-tree fell on a tap cell; the
tree's buffers now step beside a tap (commit 163a30e). The second run went on
to global route, which ended with 17,346 tracks of overflow on 16,686 gcell
edges and setup at -475 ps from the detours. Repair then raised the overflow
to 57,851. Congestion lay on M2 and M4 across the whole spine (1,435 and 1,276
gcells) and on M3 and M5 (4,224 and 5,241) where the slices' pins meet it.

**Attempt 2, the L2 bus over the north slices** (run 21). Its three stretches
take 288 of the spine's 312 M6 tracks at every point along it. Their pins
moved to M6 over the middle of the north row's west and east ends, the two
stations to the spine's north band, and the bus's 1,728 nets were kept to M6
and M7, which the top has over the slices too (a script of its own in a copy
of the flow, not kept). Global route:

=============================== ============== ==============
74 rows, global route           attempt 1      attempt 2
=============================== ============== ==============
overflow (tracks)               17,346         8,275
gcells over on M2 / M4          1,435 / 1,276  299 / 247
gcells over on M3 / M5          4,224 / 5,241  1,984 / 2,783
setup WNS (ps)                  -475.4         -376.9
hold buffers                    7,470 (5.0%)   7,519 (5.1%)
=============================== ============== ==============

The horizontal overflow nearly went, but the vertical stayed where the spine
meets the slices' spine-facing edges (y of 94 to 97 um and 116 to 122 um),
worst over slices 2 and 6 (x of 400 to 450 um), where the spill links of four
slices and the AXI port's wires come down to the AXI master. The run was
stopped after global route.

**Attempt 3, a spine of 96 rows** (run 22), the most that the locked die-area goal
allows at this width (634.2 x 220.3 um, 139,722 um2, 42.2% on the slice's
basis). The first global routes overflowed by 78 tracks, and by 4,707 once
repair had added its cells, with setup at -316 ps. The detailed router then
still had 16,682 markers in its sixth round after 49 minutes, falling by a
quarter a round, where the 148-row spine was clean after 15 minutes; the run
was stopped there.

Outcome
-------

None of the three reached a routed top. The top stays at 148 rows (634.2 x
234.4 um, 148,626 um2, 28.7% on the slice's basis), which routes with no
marker (routes 18 and 25), and the 54% target and the die-area goal stay open in
``signoff/pending``. The limit is vertical: every connection from the spine
to a slice's pins crosses the band of rows beside that slice's edge, and the
band is too thin below about 100 rows for the spill links and AXI wires that
meet over slices 2 and 6.

Not tried: moving the AXI master's spill buffers nearer their slices, which
would spread the spill links over the spine; and a spine with wider channels.

Release 1.1: the spill chain
----------------------------

With the spill chain (commit f143eef and the AXI master fix c7a629f) the
eight spill links are gone from the spine, the AXI master and the drain unit
stand at the east end under the AXI pins over slice 3, and the top's scan
netlist holds 9,300 um2 at the floorplan, whose 54% outline is a spine of 88
rows (634.18 x 218.16 um). Every attempt below is made from committed files
and carries the fixes of the one before it that its results did not undo. All
ran at 8 threads, attempt 1 at 4, from the same slice views as release 1.0.

=========================== ========== ========== ========== ==========
global route                attempt 1  attempt 2  attempt 3  122 rows
=========================== ========== ========== ========== ==========
commit                      18db91a    d18f06f    2fde409    bee8f82
spine rows                  88         88         88         122
overflow, first routes      314,792    234,749    327,850    132,550
overflow before repair      373        9          11,728     14
overflow after repair       2,317      15         10,185 e.  2
setup WNS before (ps)       -348.9     -400.4     -426.5     -157.6
setup WNS after (ps)        -202.8     -211.5     -455.8     -48.9
hold WNS after (ps)         -30.1      +10.8      +15.0      +15.2
domain skew SS, clock stage 38.8       41.1       35.9       40.2
domain skew SS, after       247.9      176.3      75.4       101.2
cells at global route       65,276     67,781     65,429     65,873
hold buffers                7,148      10,806     6,984      8,488
=========================== ========== ========== ========== ==========

(e. counts gcell edges short of tracks, which the report gives for that run.)
Attempt 3's global-route setup repair was taken back whole (design review
F12): it had reached -175.6 ps, and the layout tool judged that the hold slack
it cost outweighed the gain, so the run kept -426.5 ps and its hold repair
then added 4,502 buffers, whose detours gave -455.8 ps. The worst path there
ran from the sequencer's retire pointer to a far queue's oldest-patch flag
(``u_patch_sequencer.pointer[2]`` to ``g_queue[15].oldest0``). In the other
three runs the repair stood.
The scan netlist has 43,558 cells; placement adds about 10,500 (54,142 at
122 rows, of them 2,223 port, L2 and synthesis buffers before repair),
against 38,108 and 60,602 placed in release 1.0.

**Attempt 1** took the 88-row spine with a region per chain station in its
column, the L2 bus on M6 and M7 over the north slices with its stations in the
spine's top rows, and the APB pins over slice 5. The overflow stood in one
spot, two walls at x of 215 to 225 and 245 to 255 um on either side of spill
station 1, a full-height slab inside the crossbar's region. Tracing the
nets in the overflowing gcells gave the crossbar's own wiring, links 1 and 5
converging on the slab, the chain into it, the lanes into the crossbar, the L2
station's drops over slice 1 and the APB wires from slice 5. About 1,000 um2
of the middle band stayed empty east of the register block. The L2 nets, kept
from buffering, reached 1,327 ps of slew at the second station. The run was
made from the first form of the chain's RTL (the column delay in the master's
grants), which differs from f143eef only in where the delay flops stand.

**Attempt 2** answered each of these: the chain in an 8-row band above the
south links with each station the width of its column, the crossbar given a
quarter more room, the L2 stations in the north channels between columns 0
and 1 and between 2 and 3 with a repeater in the centre channel, so that the
bus never comes down into the spine, and the APB, reset and scan pins over
slice 6. Global routing nearly closed. Setup did not: every worst path ran
through the crossbar's allocator loop for slice 7, from ``reserve_left``
through the request and grant to the queues' clock-gate enables and the link
word (-211.5 ps). The late clock sinks were those queues' registers, the
bits of one queue lying from x = 151 to 422 um, so that the clock's domain
skew grew from 41.1 ps at the clock stage to 176.3 ps. The layer plan's driver
had first taken a slice's scan input onto a kept net, which stopped the clock
stage's restitching; the run was made again with scan outputs left on their
own net (in the layer plan of 2fde409).

**Attempt 3** split the crossbar into four parts by the column of the slices
it feeds, each with its two allocators and their eight queues. The clock skew
fell to 75.4 ps, but the lanes' entries now travel to the far queues through
the oldest-patch compare (``g_queue[15].oldest0``, -455.8 ps), and the
lanes' fan-out to four zones overflowed at the south edge near x = 280 um
(230%). The split was taken back.

None of the three closed setup at 88 rows, so the 54% target stays open
after three attempts. The top is now built with attempt 2's floorplan on the
122 rows that the first version of the table of cuts planned, 634.18 x
227.34 um (144,174 um2). Measured against these routes, the corrected table
reads at or under 70% at both 88 and 122 rows (spine cuts record), so it does
not tell them apart; 122 rows stand as the only height that has routed with
setup met, and no height between was tried. Global routing ends with 2
tracks of overflow and setup at -48.9 ps before the detailed router, on the
sequencer's pointer gate, the AXI master's write-buffer space count (from
AWREADY) and scan outputs. The crossbar still spans 313 um, because the
region fill falls with the spine's height; its loop is no longer the worst.
