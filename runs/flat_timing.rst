Flat timing across both levels, window-64 run-4 exports
=======================================================

Every figure here was made on the window-64 exports: the route-14 top with
its ECO stage from top sign-off run 4 and the slice from slice sign-off run
5. The design is being rebuilt at a window of 32, and this record will be
redone on the final exports. The runs are ``make flat-timing clock-figures
slice-budgets`` (one session a corner, each under a minute), with
the exports copied into the build folder as ``scripts/flat_load.tcl`` reads
them.

Port reference
--------------

The flat run used to count the top's port budgets from the register nearest
the mean clock arrival over every register it saw, 110,414 of them with the
slices' own. The top's sign-off sees the slices as hardened blocks and counts
from the mean of the top's 16,230 registers alone. At FF the slices' registers
pull the mean 12 ps earlier (304.1 against 316.3 ps), so every input of the
top read 12 ps less hold in the flat run, and the AXI read data missed by
12.2 ps where the top's sign-off passes them by 0.6 ps.

``scripts/flat_load.tcl`` now picks the reference by the rule of the
interface description (*Port timing*): the top's rising-edge registers only,
each at the midpoint of its early and late arrival, nearest the mean. It reads
the top's constraints with their one ``at_mean_arrival clk`` call pointed at
that choice. The constraints themselves are unchanged. The run prints its
choice::

  flat: clk budgets count from u_axi_master.g_slice[5].g_buffer[0].high[88]$_DFF_P_/CLK at 479.9 ps, the mean of 16230 top registers being 479.9 ps
  flat: clk budgets count from u_axi_master.g_slice[3].g_buffer[1].high[69]$_DFF_P_/CLK at 316.2 ps, the mean of 16230 top registers being 316.3 ps

The top's sign-off chose ``u_entry_xbar.g_queue[4].entry0[16]`` (479.9 ps)
and ``u_entry_xbar.g_queue[16].entry1[61]`` (316.3 ps) over the same 16,230
registers. The names differ because many registers sit within 0.1 ps of the
mean, and the arrivals agree to 0.1 ps. The AXI read data path now reads as in
the sign-off::

  0.0  293.3 v input external delay
  13.1  306.4 v axi_rdata[196] (in)
  35.0  341.4 v input157/Y (BUFx2_ASAP7_75t_R)
        340.9   data required time
          0.6   slack (MET)

=========================== ======== ======== ======== ======== ===============
figure (ps)                 SS       SS       FF       FF       top sign-off
                            before   after    before   after    run 4, SS / FF
=========================== ======== ======== ======== ======== ===============
setup WNS                   +1.1     +21.1    +152.5   +164.4   +23.7 / +183.5
hold WNS                    +0.3     +14.4    -12.2    -0.3     +15.5 / +0.6
hold TNS                    0        0        -871.2   -0.3
setup into / out of slices  +140.0   +140.0   +494.9   +494.9
hold into slices            +168.9   +168.9   +63.2    +63.2
hold out of slices          +79.7    +79.7    +33.5    +33.5
setup l2_in to station 0    +132.7   +118.8   +226.8   +214.5
setup station 0 to 1        +235.0   +235.0   +524.9   +524.9
setup station 1 to l2_out   +57.5    +71.6    +247.3   +259.2
hold l2_in to station 0     +27.0    +41.1    +36.1    +48.0
hold station 0 to 1         +291.3   +291.3   +136.8   +136.8
hold station 1 to l2_out    +130.0   +116.1   +67.8    +55.4
=========================== ======== ======== ======== ======== ===============

Paths between registers, the slice edges and the L2 stations among them, do
not move, because they do not use the reference. Paths from and to ports move
by about 14 ps at SS and 12 ps at FF, the distance between the two means.

What is left
------------

Flat timing still fails at FF, by 0.3 ps, on ``tess3_valid`` into
``u_tess_bbox3.head_valid``, which the top's sign-off passes by 9.7 ps. The
reference is not the cause, since both runs launch at 293.3 ps. The last gate
is. With the top alone, on the same netlist and SPEF, the layout tool's timer
gives ``_60328_`` (OA331x1) 15.7 ps and OpenSTA, the sign-off's timer, gives
25.6 ps::

  15.7  346.3 v _60328_/Y (OA331x1_ASAP7_75t_R)      layout tool, slack -0.3
  25.6  356.3 v _60328_/Y (OA331x1_ASAP7_75t_R)      OpenSTA, slack +9.9

The two timers also count an output budget from different arrivals of the
reference register. On ``axi_araddr[28]`` at SS, with the top alone in both,
the layout tool captures at the reference's early arrival (442.8 ps, and
6.6 ps of common path given back) and OpenSTA at its late arrival (516.2 ps).
The layout tool reads 22.7 ps there (22.2 ps flat), OpenSTA 89.5 ps and the
sign-off 89.8 ps. Flat setup at output
ports is therefore pessimistic by up to about 70 ps at SS. Whether the two
differ likewise on output hold was not checked. Both differences are the
timers' own and have no fix in the project's files.

Across the slice edges
----------------------

The worst paths through the slices' pins are scan chain paths from one slice
into the next (``u_slice2`` into ``u_slice1`` at +140.0 ps of setup at SS),
because the scan flops' SI arcs are still timed in functional mode. The
functional links have more room. Their tightest setup at SS is the record
request into ``u_slice5`` (+361.7 ps) and their tightest hold at FF the spill
link out of ``u_slice0`` (+35.3 ps), where the hold buffer stands inside the
slice, as the slice's minimum output delay of -50 ps intends::

  285.0  ^ u_slice0/spill_data[95]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  318.1  ^ u_slice0/spill_data[95]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  355.6  ^ u_slice0/hold2296/Y (HB4xp67_ASAP7_75t_R)
  366.6  v u_slice_link0.spill_data_out[95]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  330.9  ^ u_slice_link0.spill_data_out[95]$_DFF_P_/CLK, after 21.9 ps of common path
   35.3    slack (MET)

Slice budgets at the eight placements
-------------------------------------

``make slice-budgets`` writes the worst slack through each instance's port
groups beside the delays that the slice's own sign-off assumed (max and min,
from the slice's functional constraints). The tables below are its output
(``build/checks/flat/slice_budgets.rst``). Every one of the 264 entries is
met, so one set of slice budgets holds at all eight placements.

Setup slack at SS (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   446.8    426.0    412.5    393.3    406.8    408.8    415.1    405.6
retire pointer in  566 0   536.8    516.9    539.3    464.1    512.4    513.1    502.5    455.3
credits        out 566 -50 583.7    636.7    593.3    590.7    575.5    578.6    593.5    587.7
spill link     out 566 -50 476.3    468.5    487.6    481.6    468.1    460.6    492.4    478.7
spill credit   in  566 0   464.9    502.1    506.3    429.6    479.1    372.9    468.6    517.1
records        in  566 0   465.8    455.4    442.4    371.5    457.6    361.7    411.6    441.0
records        out 566 -50 567.1    590.8    506.3    526.2    565.3    575.9    476.0    489.1
control        in  566 0   483.6    470.1    479.7    441.9    463.1    448.3    485.6    437.9
status         out 566 -50 575.6    569.0    578.0    577.7    584.2    560.9    582.0    579.5
scan           in  566 0   179.9    140.0    170.5    358.3    362.4    173.3    166.6    171.7
scan           out 566 -50 362.4    179.9    140.0    170.5    173.3    166.6    171.7    358.3
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

Hold slack at SS (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   225.8    188.7    178.4    191.5    221.3    181.8    185.1    179.5
retire pointer in  566 0   172.3    188.1    179.2    201.0    183.9    188.1    179.1    180.1
credits        out 566 -50 102.5    79.7     99.0     104.2    98.2     97.0     97.4     100.9
spill link     out 566 -50 86.8     94.0     90.2     109.6    82.0     92.4     93.3     105.9
spill credit   in  566 0   256.5    230.4    227.1    303.8    242.4    353.8    264.2    215.4
records        in  566 0   203.1    214.9    193.0    244.2    205.0    223.7    204.6    222.2
records        out 566 -50 103.7    87.4     131.1    123.9    102.2    83.7     128.8    120.4
control        in  566 0   226.3    241.0    231.3    278.1    239.8    230.9    219.4    229.8
status         out 566 -50 130.7    117.3    126.2    140.6    118.0    125.2    131.4    128.0
scan           in  566 0   168.9    190.5    171.5    238.9    239.6    397.5    372.4    392.8
scan           out 566 -50 239.6    99.1     145.1    149.5    397.5    372.4    392.8    238.9
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

Hold slack at FF (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   87.2     68.6     72.4     78.5     84.8     70.8     75.2     73.5
retire pointer in  566 0   65.9     67.9     71.6     80.0     69.4     68.6     69.2     69.9
credits        out 566 -50 56.3     46.0     47.7     49.6     52.3     54.1     46.7     50.3
spill link     out 566 -50 35.3     41.4     36.2     46.0     39.7     39.8     39.2     45.9
spill credit   in  566 0   112.2    97.2     96.4     127.9    100.6    150.1    111.2    90.8
records        in  566 0   78.0     85.6     81.7     101.8    84.4     86.8     84.4     91.2
records        out 566 -50 44.3     46.0     72.5     59.0     51.0     45.3     71.0     56.6
control        in  566 0   86.5     92.9     97.2     116.0    93.6     89.3     92.8     90.1
status         out 566 -50 55.3     56.9     55.1     61.4     56.4     60.1     57.9     56.9
scan           in  566 0   63.2     78.6     73.7     105.9    105.2    197.4    183.0    182.8
scan           out 566 -50 105.2    33.5     50.6     55.8     197.4    183.0    182.8    105.9
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

The scan rows follow the chains, which run from slice to slice and through
the top's link registers, so a slice's scan input and the scan output of the
slice ahead of it often share a worst path.

Clock taps
----------

``make clock-figures`` finds the four tap nets from the slices' ``clk`` pins,
and fails unless each holds exactly two slice pins and one quarter buffer. A
slice pin takes the arrival at the root buffer that it drives inside the
slice.

=================== ================= ============== ==============
tap                 net               SS early, late FF early, late
=================== ================= ============== ==============
u_slice0/clk        clk_tree_tap0_net 220.7, 253.5   156.9, 179.3
u_slice4/clk        clk_tree_tap0_net 220.8, 253.5   156.9, 179.4
clk_tree_quarter0/A clk_tree_tap0_net 219.5, 251.9   155.5, 177.7
u_slice1/clk        clk_tree_tap1_net 218.9, 251.4   155.2, 177.5
u_slice5/clk        clk_tree_tap1_net 218.9, 251.4   155.2, 177.5
clk_tree_quarter1/A clk_tree_tap1_net 217.5, 249.7   153.7, 175.7
u_slice2/clk        clk_tree_tap2_net 214.4, 246.7   152.9, 175.0
u_slice6/clk        clk_tree_tap2_net 214.4, 246.7   152.9, 175.0
clk_tree_quarter2/A clk_tree_tap2_net 213.1, 245.1   151.5, 173.3
u_slice3/clk        clk_tree_tap3_net 210.0, 241.8   149.0, 170.6
u_slice7/clk        clk_tree_tap3_net 209.9, 241.7   149.0, 170.6
clk_tree_quarter3/A clk_tree_tap3_net 208.7, 240.2   147.6, 169.0
=================== ================= ============== ==============

====================== ======== ======== ========
figure (ps)            limit    SS       FF
====================== ======== ======== ========
tap-to-tap skew (late) 20       13.3     10.4
skew over clk          100      71.1     57.7
insertion              595      557.2    369.6
====================== ======== ======== ========

The columns step down from west to east by 2 to 5 ps a column at SS, and the
two slices of a column agree to 0.1 ps. Every net of the H-tree carries the
top's extracted wires in the flat run: ``report_net`` gives, for example,
17.29 fF on ``clk_tree_trunk_net`` and 41.66 fF on ``clk_tree_half0_net``,
the totals of the top's SPEF, and 6.52 fF on ``clk_tree_tap0_net``, its
5.52 fF with the slices' share. A copy of the FF SPEF without
``clk_tree_tap0_net`` moved that net's three taps to one arrival and the tap
skew to 8.5 ps, and the run still passed, so the script cannot tell a tap net
that lost its parasitics.

Checks seen to fail
-------------------

=================================================== =============================================================================================================
bad input                                           message
=================================================== =============================================================================================================
``SLICE_INSTANCES=u_slice8``, which matches nothing ``slice_budgets: FAIL at fast, no bin_slice instance matches u_slice8``
``SLICE_SPEF`` naming a missing file                ``flat: FAIL, missing SLICE_SPEF build/checks/faults/missing.spef``
the table given the SS file alone                   ``slice_budgets: FAIL, 88 entries can't be computed, such as u_slice0 entries (in) hold at FF``
``clk_tree_quarter0`` moved to the next tap net     ``clock_figures: FAIL at fast, tap net clk_tree_tap0_net holds 2 slice pins and 0 buffers, 2 and 1 expected``
=================================================== =============================================================================================================

Each ended with exit code 1. The first and third stand in ``make
checks-faults``, which was not run as a whole, because its placed slice
database is not in this build folder. They were run by hand with the same
commands.

Not run
-------

No sign-off run was made. Flat timing ran in the functional mode only, so the
scan rows above are functional-mode figures and shift timing across the slice
edges is unchecked. The flat figures are the layout tool's, with the two
differences from the sign-off's timer above.
