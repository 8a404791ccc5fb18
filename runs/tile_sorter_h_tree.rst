Top clock tree: the H-tree and the trees below it
=================================================

The clock stage of the top draws the H-tree by script and has the tool build
only the trees below its quarter taps and on ``pclk``. Runs 1 and 2 start from
the same placed top (run 5 of the placement record) with the slice's views
written from its routed database, whose ``clk`` pin has 2.4 fF and an insertion
delay of 250 ps at the slow corner and 161 ps at the fast one (at the 17 ps
slew that the taps give).

The tree has 12 BUFx16f buffers on fixed places: one at the ``clk`` pin in the
mouth of the centre south channel, the root at the spine's centre 107 um above
it, two half buffers and four column buffers on the spine's centre row, and
the four quarter buffers beside the column buffers. Its 8 nets carry a rule of
twice the width and spacing and are kept to M6 and M7. The 12 taps are the
eight slices' ``clk`` pins and the four quarter buffers' inputs.

Cause
-----

In the first run the tool built the four quarter nets and the 183 nets behind
their clock gates in one call. Each net came out balanced by itself (2 to 5 ps
of skew), but the gated branches were not balanced against the quarters, so a
quarter's registers spread from 305 to 515 ps::

  quarter 1: 5787 registers, arrival 304.6 to 511.4, mean 457.7, below its tap 267.7
  domain_skew 239.0 (limit 100)

Hold repair then inserted 9,737 buffers (7.1% of the cell area), and setup
missed by 157 ps.

Fix
---

The gated nets and ``pclk`` are built first, and the quarter nets in a second
call. The tool then counts the delay behind every gate as the sinks' insertion
delay, and each quarter's skew is 20 to 28 ps. A short line of buffers of the
tree's own size after each quarter buffer brings the quarter's registers to the
slice's insertion delay below the tap (one to four buffers). A first version
used BUFx4 for this, which stepped by 60 ps on the quarter's wide net.

After the first global route (global-route record) the root became a pair of
buffers, one for each half of the spine, so the tree now has 13 buffers and 9
nets.

Figures
-------

Run 3 is run 2's method on the final floorplan (placement run 6, a spine of 84
rows). Placement parasitics, latest arrivals with late derates, in ps:

=================================== ======= ======= ======= =======
figure                              run 1   run 2   run 3   limit
=================================== ======= ======= ======= =======
tap skew, slow                      1.0     1.0     1.2     20
tap skew, fast                                      1.3     20
domain skew, slow                   239.0   49.0    32.2    100
domain skew, fast                           36.0    29.4    100
insertion, slow                     543.7   428.1   461.7   595
insertion, fast                             271.7   289.9
setup WNS at SS after repair        -157.2  -110.4  -8.6
hold WNS at FF after repair         5.7     7.7     10.0
hold buffers                        9,737   6,323   6,325
hold buffers, share of cell area    7.1%    4.3%    4.0%
=================================== ======= ======= ======= =======

Run 1's skew and insertion are mean values of early and late arrivals, as the
report script first had them. The quarters' registers at the fast corner sit
145 to 160 ps below their taps in run 3, against the slice's 161 ps, because
the tree is matched at the slow corner (243 to 260 ps against 250 ps).

Not checked
-----------

The tree's wires are estimated from placement. Routed figures follow from the
global route, and the tap report is part of every later stage.

Wires drawn by script
---------------------

A trial in a copy of the flow drew the nine tree nets' wires at the end of the
clock stage (one M6 track each along the spine, M7 up from the buffers and out
to the slices, via stacks to the pins, all as routed wiring of the nets). It
started from the 110-row top of the global-route record at 4 threads.

================================= ============= =============
figure at global route, slow      router-drawn  script-drawn
================================= ============= =============
tap skew (ps, limit 20)           13.1          1.8
domain skew (ps, limit 100)       133.4         131.9
insertion (ps, limit 595)         595.7         559.4
================================= ============= =============

The global router kept the drawn wires exactly. The detailed router did not: it
routed all nine nets again on M6 and M7 along much the same course, but at the
least width, and said why::

  [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written as taper,
  without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table
  of widths lacks theirs.

The kit's width table for M6 and M7 allows 0.032, 0.16, 0.288, 0.416 and 0.544
um, so a double-width wire (0.064 um) is not legal there, and the one wire that
kept it, the trunk on M7, is flagged ``Width Table``. The drawing script was
therefore not taken into the flow. Drawing the tree at 0.16 um, the nearest
legal width above the minimum, with cuts to match, has not been tried. Whether
the routed trees of the earlier runs lost their width for the same reason was
not checked.
