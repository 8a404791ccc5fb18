Top timing on the global routes
===============================

With the short supply stacks and a spine of 110 rows (supply-stack record, run
D) the global routes overflow by 159 tracks, but setup still misses by 374 ps
before repair and 368 ps after it. These runs look at where that time goes.
Runs E to I take run D's placement and repeat the clock and global-route
stages, and run K places again (``tile_sorter-groute-4f`` to ``4k`` in the
table of runs; run E, which matched run D, has no row).

Diagnosis
---------

A report of the 400 worst late paths on run D's global routes, split into
clock skew, logic, buffers and wire, gave these medians::

  slack -120.0   skew -83.3   logic 169.7   buffers 369.2   wire 293.1   best wire 47.4
  path wire 2.4 times the distance from start to end; 270 of 400 lose over 50 ps to skew

Three things stand out.

* The clock comes out of global routing 160 to 190 ps later than the clock
  stage estimated it (insertion 634 ps against 448), and unevenly. The trees
  below the quarter taps run 270 to 305 ps below their taps where they were
  built to the slices' 250 ps, so a path from a top register into a slice
  starts late against a slice's clock. The H-tree nets keep their layers and
  double spacing only as long as the spine has room: in run A (84 rows) the
  router dropped both for ``clk_tree_half0``, which took 41 um of M2, and the
  west taps came 44 ps after the east ones. In run C (100 rows) it dropped
  the spacing of ``clk_tree_spine1`` and ``clk_tree_half1`` (tap skew 21 ps).
  In run D the tree kept its rules, and the tap of column 1 still came 21 to
  27 ps after the others (limit 20).
* The routes are longer than the placement estimate: 1.32 times the nets' half
  perimeter over all signal nets, and 1.23 times at the median for two-pin
  nets over 20 um (30% of them over 1.5 times). Nets that cross the spine go
  up over a slice to find M6 and come back down. The long links (the link
  registers of slice 4 to the drain unit, 583 um; the spill links to the AXI
  master; the crossbar to the far links) carry chains of small buffers that
  repair set for the placement estimate, each of which then drives 30 to 38 fF.
* Some logic that belongs to no unit stands far from both ends. The worst path
  of run D runs from ``u_slice_link1.rec_req_tile[7]`` to slice 1's pin beside
  it through an inverter that the placer put 95 um east of the register and
  156 um from the pin (-374 ps).

Repair on the global routes does not keep what it finds. Setup repair came
up to -234 ps in run A, -195 in C and -125 in D (at 18% more cell area in D),
and then took every change back, because hold had lost slack on the way. The
stage then ends at its starting slack, and hold repair adds 6,900 to 9,300
buffers to the 6,000 to 7,000 of the clock stage, against the skew.

Fix
---

The clock stage now prices signal wires 30% above the placement estimate, as
the global routes run, so that its setup repair sizes and buffers the long
links for them (run F). Its own report reads more pessimistic for it (-140.6
ps in run F). A clock-only wire value changed nothing (run E matched run D to
the picosecond), so it was not kept.

=================================== ========= =========
figure                              run D     run F
=================================== ========= =========
setup WNS before repair (ps)        -374.1    -264.8
setup WNS after repair (ps)         -368.1    -262.0
setup TNS after repair (ps)         -182,561  -107,805
hold WNS after repair (ps)          -39.9     5.6
hold buffers, share of cell area    8.9%      7.7%
overflow                            159       151
tap skew, slow (ps, limit 20)       26.9      23.2
domain skew, slow (ps, limit 100)   138.2     126.5
insertion, slow (ps, limit 595)     633.8     608.6
=================================== ========= =========

The make flow now does this, and its run (groute-4) gave run F's figures to
the picosecond: the thread count and the netlist were the same.

Repair in one call
------------------

In run F too the setup repair had reached -97 ps and was taken back for hold.
With the hold cells free and setup and hold repaired in one call (run H), the
repair kept its changes and ended at -99 ps, but once the changed nets were
routed again the stage ended at -196 ps and hold missed by 30 ps. A second
such round (run I) made both worse (-209 and -39 ps). The flow keeps setup and
hold repair apart, because no later stage repairs hold.

=================================== ========= ========= =========
figure                              run F     run H     run I
=================================== ========= ========= =========
setup WNS (ps)                      -262.0    -195.6    -209.4
setup TNS (ps)                      -107,805  -21,104   -41,785
hold WNS (ps)                       5.6       -29.7     -39.2
cell area (um2)                     10,800    11,876    12,091
SLVT share of cells                 10.8%     14.8%     15.3%
=================================== ========= ========= =========

Regions
-------

Run F's worst path is the sequencer's retire pointer into the lanes' intake
limit, ``u_patch_sequencer.pointer[4]`` to ``u_tess_bbox1.intake_limit[2]``
(-262 ps): 300 um of buffered wire and a carry chain at the far end, launched
80 ps after the capture clock. The sequencer shared the crossbar's region and
most of it landed at that region's east end (median 250 um from the west
edge), while the lanes sit within 56 um of the west edge.

Run K (placed again from the same floorplan) gives the sequencer a region of
its own between the lanes and the crossbar, and counts a slice's pins as its
link unit's when the regions take in unnamed logic, so that the inverters
between link registers and slice pins (105 cells a slice) stand with the
link registers. The first routes overflowed by 352,081 tracks where run F's
did by 462,656, and 17 tracks were left at the end. Setup stayed where it was,
now led by the crossbar's queues into the sequencer's lane counts before
repair and by the pointer into the lanes after it, and hold missed by 7 ps.

=================================== ========= =========
figure                              run F     run K
=================================== ========= =========
setup WNS before repair (ps)        -264.8    -376.9
setup WNS after repair (ps)         -262.0    -258.9
setup TNS after repair (ps)         -107,805  -86,817
hold WNS after repair (ps)          5.6       -6.8
hold buffers, share of cell area    7.7%      7.3%
overflow                            151       17
tap skew, slow (ps, limit 20)       23.2      16.3
domain skew, slow (ps, limit 100)   126.5     115.5
=================================== ========= =========

The flow keeps run K's regions, and the make flow's run with them (groute-5)
gave run K's figures.

Open
----

These are the next steps that the data point to, none of them tried:

* Draw the H-tree's wires in the clock script, on M6 and M7 with the double
  width, instead of leaving them to the router with rules that it gives up
  under congestion.
* Tune the quarter delay lines again after global routing, on the routed
  clock, so that the top's registers meet the slices' insertion.
* Stop repair on the global routes from taking its setup gains back for
  hold (run K reached -152 ps before it did), for instance by repairing hold
  first with margin, and route the repaired nets before judging them.
* Place the sequencer against the crossbar's queues and the lanes alike, or
  pipeline the pointer into the lanes, which is for the RTL.
* Put the AXI port buffers in the spine under their pins rather than in the
  channels, which hold about 2,700 cells beside slices 1 and 2.

Not checked
-----------

Detailed routing: no run reached timing near enough for it.
