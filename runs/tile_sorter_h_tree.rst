Top clock tree: the H-tree and the trees below it
=================================================

The clock stage of the top draws the H-tree by script and has the tool build
only the trees below its quarter taps and on ``pclk``. Runs 1 and 2 start from
the same placed top (run 5 of the placement record) with the slice's views
written from its routed database, whose ``clk`` pin has 2.4 fF and an insertion
delay of 250 ps at the slow corner and 161 ps at the fast one (at the 17 ps
slew that the taps give).

In runs 1 and 2 the tree had 12 BUFx16f buffers on fixed places (13 since the
first global route; see the end of Fix): one at the ``clk`` pin in the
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
least width. Its warning (quoted in the tool notes in ``tools/``) said that
wires of wide rules keep the least width where the cuts under them would have
to be as wide as the metal or the layer's width table lacks their width.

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

Setup cost of the drawn tree
----------------------------

Route-15 ended 10.5 ps short of route-14 in setup. We traced this to the clock
stage's setup repair and not to the tree. The repair started from a clock
priced by the 0.16 um rule and took another course, which left longer data
paths at the AXI write-data outputs. The tree's own share of each worst path
was better than with the router's tree. The clock stage now prices a drawn tree
by the double rule until its wires are drawn, so its repair is the same with
and without ``CLOCK_WIRES=1``.

All runs below start from the placed top of route-14 (the window-64 build) and
repeat the clock, global-route and route stages as ``make`` runs them. Route-14
itself was made at 8 threads, and the others at 4.

============ ============== ============================== ====================
run          tree           clock stage prices the tree by made
============ ============== ============================== ====================
route-14     router         double rule                    main flow, 8 threads
trace 1      drawn          0.16 um rule                   route-15 again
trace 2      drawn          double rule                    this change
trace 3      router         double rule                    route-14 again
============ ============== ============================== ====================

Trace 1 gave the same figures as route-15, and trace 3 the same as route-14
(WNS, TNS, hold, area and hold buffers at every stage).

Paths
~~~~~

The two tops fail at different places. In route-14 the worst paths run inside
the AXI master from ``pick_slice[0]`` to ``axi_awaddr[*]``. In route-15 they
are the AXI write-data outputs, whose budget counts from the register at the
mean arrival (``u_entry_xbar.g_queue[14].entry1[18]``, quarter 0). The
write-data registers hang on quarter 1. The worst path of route-15 at the route
stage::

    43.2  190.8 ^ clk_tree_tap1/Y (BUFx16f_ASAP7_75t_L)
     ...
     0.7  466.6 ^ u_axi_master.axi_wdata[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    90.9  557.6 v u_axi_master.axi_wdata[161]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...
    24.9  699.7 v rebuffer14668/Y (BUFx12f_ASAP7_75t_SL)
     ...
    19.1  780.2 ^ rebuffer15481/Y (BUFx12f_ASAP7_75t_SL)
     ...
          857.8   data arrival time
     ...
     0.2 1335.3 ^ u_entry_xbar.g_queue[14].entry1[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -28.0 1307.3   clock uncertainty
    19.2 1326.5   clock reconvergence pessimism
  -470.0  856.5   output external delay
           -1.3   slack (VIOLATED)

The same output in route-14 has 26.1 ps of slack, and its data path has two
buffers fewer (neither ``rebuffer14668`` nor ``rebuffer15481``) and a smaller
inverter. We split the change of slack at each endpoint into the clock's share
(launch arrival, less the capture arrival and the pessimism removed) and the
data path's. The twelve worst endpoints of either top, in ps:

================================= ======== ======== ====== ====== ======
endpoint                          route-14 route-15 change clock  data
================================= ======== ======== ====== ====== ======
``axi_wdata[161]``                26.1     -1.3     -27.4  +2.7   -30.1
``axi_wdata[24]``                 35.1     3.3      -31.8  +2.7   -34.5
``axi_wdata[183]``                23.2     4.2      -19.0  +3.4   -22.4
``axi_wdata[153]``                42.8     5.3      -37.5  +2.3   -39.8
``axi_awaddr[28]``                9.2      76.5     +67.3  +5.4   +61.9
``axi_wdata[171]``                30.2     10.1     -20.1  +2.3   -22.4
``axi_awaddr[36]``                10.6     72.4     +61.8  +6.3   +55.5
``axi_awaddr[35]``                11.2     49.8     +38.6  +6.2   +32.4
``axi_awaddr[37]``                14.1     78.7     +64.6  +6.3   +58.3
``axi_araddr[32]``                35.3     15.8     -19.5  +0.6   -20.1
``axi_awaddr[39]``                17.8     38.8     +21.0  +5.7   +15.3
``pick_buffer``                   20.1     44.3     +24.2  +4.8   +19.4
================================= ======== ======== ====== ====== ======

The clock's share is better with the drawn tree at every one of them, by 0.6 to
6.3 ps. The drawn taps arrive 30 to 40 ps earlier (189 to 193 ps against 220 to
233 ps), so less of the tree counts towards OCV. The data paths moved by -40 to
+62 ps, and they decide the slack.

The other two suspects do not hold. The drawn wires carry more capacitance (9.4
to 10.5 fF on each tap net against 5.6 to 6.4 fF, 25.4 fF on the trunk against
15.9 fF), but the tap nets are loaded alike and their lower resistance more
than makes up for it, so no tap is slowed. Along a tap net the slices' pins and
the quarter buffer arrive within 0.3 ps of each other (192.8 and 192.6 ps in
column 0), so the slices' taps do not move against the quarters.

Cause
~~~~~

The data paths part at the clock stage. Its setup repair is timed in full at
the end and undone if it ended worse than it began (Tools, Excerpts). In
route-14 -130.7 to -132.3 ps and was undone. In trace 1 (route-15 again) it
started at -131.6 ps, ended 0.05 ps better and was kept, with 1,900 buffers
added, 531 removed and 31,409 cells resized (14,828 of them to another
threshold voltage). That repair put ``rebuffer14668`` and ``rebuffer15481``
into the ``axi_wdata[161]`` path. At global route these outputs were the worst
ends of route-15 (-30.6 ps at ``axi_wdata[161]`` against +18.2 ps in route-14),
and its repair there did not win them back.

The two repairs started apart because the clock stage prices the tree by the
rule on its nets. The 0.16 um rule put the taps 23 to 30 ps later than the
drawn metal extracts, and the slices' pins 4 ps later than the quarter buffers
on the same net. The double rule puts them 4 to 9 ps earlier, with 2 ps between
the pins of a tap net:

=============================== ============ ============ ==============
tap arrival, slow, ps           ``u_slice0`` quarter 0    all 12 taps
=============================== ============ ============ ==============
clock stage, double rule        185.5        183.4        182.7 to 185.6
clock stage, 0.16 um rule       220.0        215.9        214.7 to 220.1
drawn wires, extracted          192.8        192.6        188.9 to 192.9
=============================== ============ ============ ==============

A uniform shift of the taps does not change the setup of paths inside the
domain, but the repair follows the worst ends step by step, and a start 0.8 ps
apart was enough to end on the other side of its own test.

Fix
~~~

``clock.tcl`` gives the tree's nets the double rule in both cases, and
``clock_wires.tcl`` gives them the 0.16 um rule just before it draws them. The
clock stage's cells are then the same with and without the option (its DEF
lists the same components in trace 2 as in route-14), and only the nine tree
nets differ. Global routing prices the drawn nets by the 0.16 um rule as
before, and without ``CLOCK_WIRES=1`` the flow runs the same commands as before
(trace 3 routed to the same DEF as route-14).

Figures
~~~~~~~

Slow corner, in ps. The clock stage's figures are those at the end of the
stage, and the route's clock figures come from the report script on the route's
SPEF in a session of their own.

=================================== ========== ========== ========== ==========
figure                              route-14   trace 1    trace 2    trace 3
=================================== ========== ========== ========== ==========
clock stage, setup repair           undone     kept       undone     undone
clock stage, setup WNS              -132.9     -120.7     -134.3     -132.9
clock stage, hold WNS               15.0       6.4        10.7       15.0
global route, setup WNS             -16.2      -36.2      -14.1      -16.2
global route, setup TNS             -49.3      -326.2     -30.7      -49.3
global route, hold WNS              15.0       15.0       14.3       15.0
route, markers after the first call 0          0          37         0
route, markers at the end           0          0          0          0
route, tap skew                     13.1       4.0        4.2        13.1
route, domain skew                  61.1       59.5       64.4       61.1
route, insertion                    535.9      494.6      498.5      535.9
route, setup WNS                    9.2        -1.3       23.2       9.2
route, setup TNS                    0.0        -1.3       0.0        0.0
route, hold WNS                     -0.0       11.3       10.8       -0.0
cell area (um2)                     11,738.6   11,638.1   11,768.6   11,738.6
hold buffers                        15,479     14,916     15,646     15,479
=================================== ========== ========== ========== ==========

The clock stage's WNS and hold in trace 2 differ from route-14 only because the
stage reports after the wires are drawn, under the 0.16 um rule's estimate. Its
worst routed path is again a write-data output (``axi_wdata[183]`` at 23.2 ps,
the slack it has in route-14 too), and the AXI address registers that limit
route-14 have 27 to 66 ps more. The global-route repair still went its own way
(30 um2 more cell area than route-14), so the data paths are not all those of
route-14. In trace 2 the detailed router left 37 markers after its first call
and mending, and the second call cleared them.

Not checked
~~~~~~~~~~~

Each run was made once. The route stage reads the constraints before the SPEF,
so its port budgets count from the register that was at the mean before
extraction. With the constraints read after the SPEF, as sign-off reads them,
in a session of our own, route-14 had 9.2 ps of setup and -3.3 ps of hold,
trace 1 -0.2 and 11.3 ps, and trace 2 13.7 and 10.8 ps. The sign-off's own
checks were not run on trace 2, its GDS was not written, and the rule check
over the spine and the slice columns was not repeated on its drawn tree. The
west taps still arrive 3 to 4 ps after the east ones (192.0 against 188.1 ps at
the slices' pins). The margin the fix gains rests on the repair taking the same
course as without the option, and a new netlist (the window-32 RTL) will repair
on its own course. Global routing still prices the drawn nets by the 0.16 um
rule, which was not changed.

On the window-32 top
~~~~~~~~~~~~~~~~~~~~

With the cause removed, the drawn tree became the flow's default for one run
of the window-32 top (148 rows, chains by leaf, commit fb03f12), together with
the AXI handshake inputs moved to the mouth of the channel between slices 1
and 2. The tree's M6 tracks had first to step past a line of supply stacks of
the new grid (commit fb03f12), and the clock stage then gave 2.8 ps between
taps at SS and FF. But the top routed at -21.4 ps setup against route 18's
-9.3 ps, the ECO stage left four router markers, and the address channel's
clock gate read -17.8 ps in the flow (route 18: +0.3 ps). The two changes
were taken back together (commit 5944111), and the drawn tree alone was run
on the route-18 flow (route 26, ``CLOCK_WIRES=1`` at commit 5944111) beside the
same flow with the router's tree (route 25):

================================ ============ ============
figure                           route 25     route 26
================================ ============ ============
H-tree                           router       drawn
route setup WNS (ps)             -9.3         +6.5
route hold WNS (ps)              +8.3         +9.2
after the ECO stage, setup (ps)  +2.0         +16.9
router markers at the end        0            2
================================ ============ ============

So the drawn tree alone gains 16 ps of setup on this top, and the handshake
pins at the channel's mouth cost the earlier run its slack. But route 26 kept
two cut-short markers on V6 where the trunk's M7 meets its M6 track at the
root (x = 317.5 um, y = 117.06 to 117.22 um), on the trunk's own bars; their
cause was not traced. The router cannot mend a fixed wire, so the drawn
tree stays an option until its root junction is drawn clean, and route 25 is
the top that was signed off.

The drawn tree as the default
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root junction was drawn with one crossing per point (commit 0c00dae), and
the top chains were mended (commit 586846b). The drawn tree then went through
the whole flow once more (route 29, ``CLOCK_WIRES=1`` at commit 586846b, 8
threads, from an empty build folder) and was judged by ``signoff run --only
equiv,slack,electrical`` in a folder of its own. Route 27 is the flow of
commit 0c00dae with the router's tree, judged by the sign-off run 6, which the
machine's shutdown cut off after its slack, electrical and equivalence checks:

=================================== ============ ============
figure                              route 27     route 29
=================================== ============ ============
H-tree                              router       drawn
router markers at the end           0            0
flow's setup after the ECO (ps)     not kept     +13.1
sign-off setup at SS (ps)           -7.7         +0.8
sign-off hold at FF (ps)            -4.6         +10.4
sign-off electrical                 pass         pass
sign-off equivalence                fail         pass
=================================== ============ ============

Route 27's equivalence failure was the chain fault that commit 586846b
mended, not the tree. Its setup miss was on the address channel's clock-gate
enables behind ``axi_arready``, and such a path is still the worst on route 29
(``axi_arready`` to ``u_bin_drain.u_refill_req_gate.u_icg/ENA``, +0.8 ps). Its
hold miss was on scan inputs between the spill links and the AXI master, and
route 29's worst hold at FF is of the same kind
(``u_axi_master.g_slice[3].g_buffer[1].high[114]`` to the scan input of
``u_axi_master.refill_data[164]``, +10.4 ps). The clock stage
gave 2.8 ps between taps at SS and FF on route 29. The drawn tree is now the
default, and ``CLOCK_WIRES=0`` gives the router's tree.
