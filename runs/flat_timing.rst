Flat timing across both levels
==============================

Both levels were timed flat on the exports of the release run (commit
55b60d4, slice sign-off run of that release and top sign-off run 9) by ``make
-k CHECK_SOURCE=final checks flat-timing clock-figures slice-budgets``, one
session a corner, each under two minutes. The slow corner failed, which ended
the make loop, so the fast corner was run by hand with the same command
(``CORNER=fast``). The clock figures were run again with the script of commit
49de244, which adds the table of registers below each tap, on the same
exports.

=========================== ======== ======== ===============
figure (ps)                 SS       FF       top sign-off
                                              run 9, SS / FF
=========================== ======== ======== ===============
setup WNS                   -4.6     +163.0   +9.7 / +180.2
hold WNS                    +23.3    +7.1     +36.8 / +9.1
setup into / out of slices  +185.5   +526.8
hold into slices            +140.7   +59.3
hold out of slices          +66.5    +28.1
setup l2_in to station 0    +83.6    +209.1
setup station 0 to 1        +308.5   +598.5
setup station 1 to l2_out   +149.2   +273.3
hold l2_in to station 0     +72.2    +55.6
hold station 0 to 1         +236.0   +98.3
hold station 1 to l2_out    +157.3   +50.4
=========================== ======== ======== ===============

The flat run counts the ``clk`` port budgets from
``u_l2_station1.l2_out[53]$_DFF_P_/CLK`` at SS (455.7 ps, the mean of the
16,230 top registers) and ``u_entry_xbar.g_queue[8].entry0[46]$_DFF_P_/CLK``
at FF (298.0 ps).

The one miss is a functional output path, from the last flop of scan chain 0
to ``scan_out[0]``::

  493.3  ^ u_slice_link4.entry_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  877.6  v scan_out[0] (out), after ten buffers
  422.8    clock network delay of the reference (early arrival)
  873.0    data required time
   -4.6    slack (VIOLATED)

This is the timers' difference described under *What is left* below: the
layout tool captures an output budget at its reference register's early
arrival, OpenSTA at the late one. The same path in OpenSTA, on the hand-off
views with the sign-off's SPEF, has +57.8 ps (capture at 491.9 ps), and the
top's sign-off passes every port. The miss stands in the pending list as
``flat_timing``, since the check is the project's own and it failed. The
same script run at SS in OpenSTA's ``sta`` instead of the layout tool ended
with a segmentation fault (exit 139) while it read the slices' SPEF into the
flat design, so no flat figure from OpenSTA exists.

Slice budgets at the eight placements
-------------------------------------

``make slice-budgets`` writes the worst slack through each instance's port
groups beside the delays that the slice's own sign-off assumed (max and min,
from the slice's functional constraints). Every one of the 264 entries is
met, so one set of slice budgets holds at all eight placements. The tables
are its output (``build/checks/flat/slice_budgets.rst``), which the
integration notes include.

Setup slack at SS (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   479.5    420.0    467.7    444.0    418.7    388.2    481.0    431.0
retire pointer in  566 0   500.0    524.5    518.8    477.3    526.4    520.8    535.9    550.2
credits        out 566 -50 664.3    646.8    651.8    642.8    647.7    612.5    662.1    640.9
spill link     out 566 -50 477.4    464.1    491.1    479.0    437.3    439.8    489.5    486.6
spill credit   in  566 0   486.8    510.2    501.5    462.8    508.9    376.7    523.0    546.9
records        in  566 0   510.6    516.7    471.3    484.2    507.5    495.6    468.9    524.1
records        out 566 -50 618.7    616.3    513.9    532.5    613.6    607.0    554.0    529.6
control        in  566 0   518.4    521.8    508.0    501.2    509.8    521.0    514.5    529.1
status         out 566 -50 552.2    556.3    558.2    549.8    569.6    543.9    559.4    553.9
scan           in  566 0   232.2    216.6    188.2    432.0    416.7    185.5    197.7    252.5
scan           out 566 -50 416.7    232.2    216.6    188.2    185.5    197.7    252.5    432.0
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

Hold slack at SS (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   200.3    191.0    190.1    181.9    224.1    188.8    183.3    173.0
retire pointer in  566 0   196.8    197.7    204.6    188.0    196.4    194.4    196.8    184.1
credits        out 566 -50 83.2     84.1     71.3     91.7     82.0     104.9    87.0     96.1
spill link     out 566 -50 74.9     86.2     67.7     91.4     80.8     90.6     68.3     80.6
spill credit   in  566 0   234.1    219.7    233.2    276.1    219.8    357.6    211.1    189.0
records        in  566 0   154.4    152.4    157.4    152.4    156.7    158.3    154.6    140.7
records        out 566 -50 79.0     74.5     128.2    141.0    73.1     66.5     105.7    135.3
control        in  566 0   191.4    191.7    203.2    194.4    205.0    198.9    198.6    188.6
status         out 566 -50 114.7    127.7    117.3    130.3    116.6    138.4    127.7    130.7
scan           in  566 0   179.4    175.2    190.4    246.8    250.5    422.4    400.0    390.6
scan           out 566 -50 250.5    86.7     130.8    107.8    422.4    400.0    390.6    246.8
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

Hold slack at FF (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   80.7     75.4     79.2     74.3     89.8     71.6     75.9     69.6
retire pointer in  566 0   79.2     76.1     84.8     74.8     79.1     73.4     81.1     73.4
credits        out 566 -50 35.5     41.7     28.1     40.4     34.0     49.0     37.6     43.4
spill link     out 566 -50 33.4     44.2     29.0     38.3     32.2     45.6     31.8     36.1
spill credit   in  566 0   99.2     86.0     98.4     112.0    92.9     141.5    89.2     77.4
records        in  566 0   66.9     61.0     70.7     65.1     67.2     63.0     68.0     59.3
records        out 566 -50 32.2     39.4     56.3     60.4     28.3     34.4     48.9     58.3
control        in  566 0   78.1     72.8     84.7     78.8     83.3     77.1     82.6     74.7
status         out 566 -50 51.3     64.0     51.6     60.0     50.5     69.5     57.5     60.8
scan           in  566 0   71.1     69.3     92.5     113.4    113.9    191.8    188.5    187.2
scan           out 566 -50 113.9    31.8     55.6     31.4     191.8    188.5    187.2    113.4
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

Clock taps
----------

``make clock-figures`` finds the four tap nets from the slices' ``clk`` pins,
and fails unless each holds exactly two slice pins and one quarter buffer. A
slice pin takes the arrival at the cells that it drives inside the slice.
Below each tap it walks the tree to the register clock pins (a slice's are
those inside it).

=================== ================= ============== ============== ========= ===============
tap                 net               SS early, late FF early, late registers below, SS / FF
=================== ================= ============== ============== ========= ===============
u_slice0/clk        clk_tree_tap0_net 193.7, 223.8   136.4, 156.8   11,223    282.7 / 182.5
u_slice4/clk        clk_tree_tap0_net 193.8, 223.8   136.4, 156.8   11,223    282.7 / 182.6
clk_tree_quarter0/A clk_tree_tap0_net 193.0, 222.8   135.5, 155.7   7,594     298.9 / 188.9
u_slice1/clk        clk_tree_tap1_net 193.9, 223.9   136.5, 156.8   11,223    282.8 / 182.6
u_slice5/clk        clk_tree_tap1_net 193.9, 224.0   136.5, 156.9   11,223    282.8 / 182.6
clk_tree_quarter1/A clk_tree_tap1_net 193.0, 222.8   135.5, 155.7   6,484     281.7 / 180.1
u_slice2/clk        clk_tree_tap2_net 193.1, 223.0   136.2, 156.5   11,223    282.8 / 182.6
u_slice6/clk        clk_tree_tap2_net 193.1, 223.0   136.2, 156.5   11,223    282.8 / 182.6
clk_tree_quarter2/A clk_tree_tap2_net 192.3, 221.9   135.3, 155.4   1,240     282.2 / 180.0
u_slice3/clk        clk_tree_tap3_net 192.4, 222.2   135.6, 155.9   11,223    282.6 / 182.5
u_slice7/clk        clk_tree_tap3_net 192.4, 222.3   135.7, 156.0   11,223    282.6 / 182.5
clk_tree_quarter3/A clk_tree_tap3_net 191.6, 221.2   134.8, 154.9   912       261.3 / 159.0
=================== ================= ============== ============== ========= ===============

====================== ======== ======== ========
figure (ps)            limit    SS       FF
====================== ======== ======== ========
tap-to-tap skew (late) 20       2.7      2.0
skew over clk          100      58.5     48.5
insertion              595      521.6    344.6
====================== ======== ======== ========

The skew over ``clk`` runs over 106,014 register clock pins, from a slice's
reorder stage to a crossbar queue register under quarter 0.

Window-64 exports (top sign-off run 4)
--------------------------------------

The sections below were made on the window-64 exports, the route-14 top with
its ECO stage and the slice of slice sign-off run 5, before the rebuild at a
window of 32. They explain the port reference and the timers' differences.

Port reference
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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

Checks seen to fail
-------------------

=================================================== =============================================================================================================
bad input                                           message
=================================================== =============================================================================================================
``SLICE_INSTANCES=u_slice8``, which matches nothing ``slice_budgets: FAIL at fast, no bin_slice instance matches u_slice8``
``SLICE_SPEF`` naming a missing file                ``flat: FAIL, missing SLICE_SPEF build/checks/faults/missing.spef``
the table given the SS file alone                   ``slice_budgets: FAIL, 88 entries can't be computed, such as u_slice0 entries (in) hold at FF``
``clk_tree_quarter0`` moved to the next tap net     ``clock_figures: FAIL at fast, tap net clk_tree_tap0_net holds 2 slice pins and 0 buffers, 2 and 1 expected``
``clk_tree_quarter0``'s output left open            ``clock_figures: FAIL at fast, no register below tap clk_tree_quarter0/A``
=================================================== =============================================================================================================

Each ended with exit code 1. The last was run on the release run's exports
with a copy of the top's netlist. The first and third stand in ``make
checks-faults``, which was not run as a whole, because its placed slice
database is not in this build folder. They were run by hand with the same
commands.

Not run
-------

Flat timing ran in the functional mode only, so the scan rows above are
functional-mode figures and shift timing across the slice
edges is unchecked. The flat figures are the layout tool's, with the two
differences from the sign-off's timer above.
