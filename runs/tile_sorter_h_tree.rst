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
therefore not taken into the flow then. Whether the routed trees of the earlier
runs lost their width for the same reason was not checked.

Wires at 0.16 um
----------------

The tree's rule is now 0.16 um wide with 0.072 um spacing on M6 and M7, the
next width in the kit's table, and the clock stage draws the nine nets itself
once the last legalisation is done (``clock_wires.tcl``, run by ``make
tile_sorter-gds CLOCK_WIRES=1`` from an empty build folder). Every path is FIXED,
and the nets and the 13 buffers are marked don't-touch. Each level gets one M6
track beside the buffers' row. The tap nets and the trunk share the track at
y = 116.560 um, the half nets use 116.944 um and the spine nets 117.200 um, so
the two halves of a level follow the same course. M7 runs from these tracks to
the buffers, and in each column one M7 wire runs over the tap buffer from the
south slice's ``clk`` pin to the north slice's.

Where M6 and M7 cross, two V6 bars of 0.032 by 0.16 um join them. Where an M7
wire ends, one bar lands it on a 0.16 um M6 pad, and a stack of single cuts
goes down from there to the pin. No point lies on the M3, M5 and M7 tracks at
once, so the stack keeps each layer on its own tracks and steps sideways on
M2, M4 and M6, with at least 0.084 um of metal on M4 and M5 for their least
area. Note that M2 has tracks of its own in each row, 0.045 um in from the
row's edges. A first version took a uniform 0.036 um pitch and put the M2 jog
at ``clk_tree_pin`` off its track. A slice's stack stands 0.12 um outside the
slice and reaches the M3 pin with a stub.

The script finds every place by query against the supply shapes, the ``clk``
port, the slices' keep-outs on M4 and M5 and the tree's own shapes. It keeps
0.072 um from them on M4 to M7 and 0.036 um on M2 and M3. M7 wires of one net
either share a track or keep the wide spacing, because the trunk's riser first
stood 0.032 um beside the one of ``clk_tree_root1/A`` and broke the spacing rule
within the net. The router's rule check over the spine and the four slice
columns found nothing on the drawn tree before any routing.

The runs start from the same placed top as the main flow (``5_placed.odb``,
144 rows) and repeat the clock, global-route and route stages at 2 threads,
once with the flow before the change and once with it. The clock stage before
the change gives the same database bit for bit as the main flow's.

What the routers did
~~~~~~~~~~~~~~~~~~~~

The global router left the nine nets as they were drawn, and the detailed
router kept them through its ten rounds and the mending. Their DEF sections
are the same after the clock, global-route and route stages. The route ended
with no markers, the rule check over the spine and the slice columns of the
routed database found none, and the wiring check found no fault in the whole
design.

The router reported 11 places where another net's M6 lies inside the rule's
0.072 um. We measured them on the routed DEF, and all of them are wires at the
least spacing (0.032 um) beside the narrow M6 pads of the stacks, which keep
the layer's own width and so ask for no more than that. None lies beside a
0.16 um wire.

At global route the tree's delays are not taken from the drawn metal. The nine
nets have no global routes, and their parasitics are estimated from the rule,
as in the clock stage (the taps arrive at 214 to 218 ps in both). Only the
extraction after detailed routing prices the drawn wires, at 39 to 45 fF for
each spine and half net and 25 fF for the trunk.

Figures
~~~~~~~

Slow corner, in ps. The clock stage's figures are those of its report before
the stage's repair (placement parasitics). The route stage prints no clock
report, so its clock figures come from the same report script on the stage's
SPEF in a session of their own.

=================================== ========== ==========
figure                              before     drawn
=================================== ========== ==========
clock stage, tap skew               2.9        5.4
clock stage, domain skew            36.3       36.5
clock stage, insertion              464.1      496.7
clock stage, setup WNS              -132.9     -120.7
clock stage, hold WNS               15.0       6.4
global route, tap skew              12.7       4.1
global route, domain skew           78.4       74.5
global route, insertion             543.3      545.8
global route, setup WNS             -16.2      -36.2
global route, hold WNS              15.0       15.0
global route, overflow              0          0
route, markers in the first round   50,922     52,197
route, markers at the end           0          0
route, tap skew                     13.1       4.0
route, domain skew                  61.1       59.5
route, insertion                    535.9      494.6
route, setup WNS                    9.2        -1.3
route, hold WNS                     -0.0       11.3
=================================== ========== ==========

Both routes end without markers, so the last markers of route-12 went away
with the move of the AXI port buffers and not with the tree. The router drew
the old tree at the least width and said so, as in the trial above.

The clock stage estimates the 0.16 um wires with more capacitance than the old
rule's 0.064 um, so every tap came 33 ps later there (184 against 218 ps at
``u_slice0/clk``), and the domain's insertion rose by as much. The quarter
delay lines did not change (2, 1, 2 and 5 buffers). Extracted, it is the other
way round. The drawn taps arrive at 189 to 193 ps, and the router's narrow tree
put them at 221 to 233 ps, because the narrow wires have five times the
resistance. The drawn tree's west taps are still 3 to 4 ps later than its east
ones. ``clk_tree_half0_net`` has 44.8 fF of wire against 38.8 fF on
``clk_tree_half1_net`` on the same length, from the wires around them (40.7 and
29.0 fF in the router's tree).

Setup at global route is 20 ps worse with the drawn tree, at 21 endpoints on
the slices' inputs, and after routing 10.5 ps worse (-1.3 against 9.2 ps),
while hold is 11.3 ps better. We did not trace either further. The tree's taps
at global route are the clock stage's estimate, 33 ps later than before, and
the repairs of the two runs started from there. The route stage does not
repair timing, so its figures keep what the earlier repairs did.

Not checked
~~~~~~~~~~~

Each run was made once. The sign-off's own rule and timing checks were not run
on the routed top, and the GDS was not written. Wires of 0.288 um or wider
were not tried.

The drawn tree is not yet the flow's default. The tops of sign-off runs 3 and
4 have the router's tree at the least width, and the drawn tree costs 10.5 ps
of setup after routing, which has not been traced. It becomes the default once
a top built with it has had its own sign-off run. Without ``CLOCK_WIRES=1``
the clock stage gives the same database bit for bit as before the option, and
with it the same as the trial's, at 8 threads as at 2. The runs are ``tile_sorter-groute-15``
and ``tile_sorter-route-15`` in the table, and the main flow's own route of the
same placement is ``tile_sorter-route-14``.
