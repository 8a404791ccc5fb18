Flat timing across both levels
==============================

Both levels were timed flat on the exports of the release run (commit
47ec8ad, slice sign-off and top sign-off run 10 of that release) by ``make
-k CHECK_SOURCE=final checks flat-timing clock-figures slice-budgets`` inside
``make signoff``, one session a corner, each under two minutes. Both corners
pass.

=========================== ======== ======== ===============
figure (ps)                 SS       FF       top sign-off
                                              run 10, SS / FF
=========================== ======== ======== ===============
setup WNS                   +3.6     +145.9   +13.9 / +182.2
hold WNS                    +18.6    +4.2     +18.5 / +4.7
setup into / out of slices  +148.5   +520.0
hold into slices            +148.6   +66.8
hold out of slices          +55.6    +23.4
setup l2_in to station 0    +106.1   +209.7
setup station 0 to 1        +333.5   +596.9
setup station 1 to l2_out   +104.2   +249.6
hold l2_in to station 0     +54.4    +52.7
hold station 0 to 1         +236.7   +96.8
hold station 1 to l2_out    +117.8   +61.2
=========================== ======== ======== ===============

The flat run counts the ``clk`` port budgets from
``u_entry_xbar.g_queue[29].entry0[26]$_DFF_P_/CLK`` at SS (454.6 ps, the
mean of the 16,230 top registers), the pin that the top's sign-off chose at
SS too. The worst setup at SS is an AXI write data output::

  494.5  ^ u_axi_master.axi_wdata[167]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  883.4  ^ axi_wdata[167] (out), after twelve buffers and an inverter
  419.2    clock network delay of the reference (early arrival)
   22.8    clock reconvergence pessimism
  887.0    data required time
    3.6    slack (MET)

The top's sign-off reads the same output at +51.6 ps, because its timer
captures an output budget at the reference's late arrival (*What is left*
below). The worst hold at FF is the AXI read data input that the sign-off
also names::

  284.5  v axi_rdata[35] (in)
  334.9  v u_axi_master.refill_data[35]$_DFF_P_/D, after input235 (BUFx2_ASAP7_75t_R)
  330.7    data required time (clock at 322.5 ps, 10 ps uncertainty)
    4.2    slack (MET)

South port buffers
------------------

On the exports of commit 55b60d4 the flat run missed setup at SS by 4.6 ps on
``scan_out[0]``, a functional-mode path from the last flop of scan chain 0.
That flop stands in the spine beside slice 4, at x = 31 um, and the pin on the
south edge at x = 243 um, over slice 5. The path's ten buffers went where
repair and legalisation put them: along the spine to the centre south channel
at x = 316 um, down the channel, and back west along the die's edge to the
pin, 455 um of wire for 310 um of distance::

  493.3  ^ u_slice_link4.entry_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           ten BUFx12f and BUFx6f, the last two at (315.5, 52.1) and (315.9, 1.1)
  877.6  v scan_out[0] (out)
   -4.6    slack (VIOLATED)

The AXI port on the north edge had the same trouble at route 14 and was mended
by standing each port's buffer in the spine straight below its pin. The south
edge now gets the same: ``flow/tile_sorter/port_buffers.tcl`` places the
buffers of the APB, reset, interrupt and scan ports in the spine's third row
from the bottom, straight above their pins, and keeps the wire between pin
and buffer from later buffering. The clock ports keep their trees. The layout
was run again from detailed placement on the same slice views (route 34),
then timed by ``signoff run --only slack,electrical`` and ``--only ir`` and by
the flat run on those exports. The same path then runs straight along the
spine and down to the pin through four buffers::

  484.8  ^ u_slice_link4.entry_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  776.3  v port_buffer1563/Y (BUFx16f_ASAP7_75t_L)
  805.7  v scan_out[0] (out)
   94.5    slack (MET)

================================== ================ ================
figure                             55b60d4          route 34
================================== ================ ================
port buffers moved / added         265 / 432        330 / 484
flow setup / hold after ECO (ps)   +11.8 / +11.2    +6.9 / +11.7
top sign-off setup SS (ps)         +9.7             +13.9
top sign-off hold FF (ps)          +9.1             +4.7
flat setup SS (ps)                 -4.6             +3.6
flat hold SS (ps)                  +23.3            +18.6
flat setup FF (ps)                 +163.0           +145.9
flat hold FF (ps)                  +7.1             +4.2
``scan_out[0]`` flat setup SS (ps) -4.6             +94.5
placed cells                       61,352           60,602
================================== ================ ================

The flat run's worst setup at SS is now an AXI write data output,
``axi_wdata[167]`` at +3.6 ps, which the top's sign-off reads at +51.6 ps,
the timers' difference on output budgets described under *What is left*
below. Hold at FF fell by 4.4 ps in the sign-off, to +4.7 ps on
``axi_rdata[35]``. The layout moved as a whole, not only at the south edge,
so part of every figure's change is the new placement's and not the port
buffers' own.

Slice budgets at the eight placements
-------------------------------------

``make slice-budgets`` writes the worst slack through each instance's port
groups beside the delays that the slice's own sign-off assumed (max and min,
from the slice's functional constraints). Every one of the 264 entries is
met, so one set of slice budgets holds at all eight placements. The tables
are its output (``build/checks/flat/slice_budgets.rst``), which the
integration notes include. The tightest entries are the record responses out
of ``u_slice0`` (hold +23.4 ps at FF) and the scan input of ``u_slice5``
(setup +148.5 ps at SS, a scan path timed in functional mode).

Setup slack at SS (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   476.6    397.0    466.8    448.2    434.4    410.9    454.8    458.2
retire pointer in  566 0   527.0    515.1    457.7    472.6    528.2    513.1    497.2    539.7
credits        out 566 -50 681.5    657.1    586.1    636.9    660.8    622.2    673.0    648.2
spill link     out 566 -50 478.2    457.9    502.0    488.6    447.6    445.3    511.1    501.2
spill credit   in  566 0   485.1    519.1    477.9    448.5    490.3    336.7    497.6    535.4
records        in  566 0   493.3    507.8    438.5    476.8    482.4    491.3    462.1    488.8
records        out 566 -50 633.5    603.3    515.8    525.9    614.9    566.6    575.4    537.4
control        in  566 0   512.9    487.1    499.7    495.7    501.1    511.9    511.8    524.6
status         out 566 -50 579.1    566.7    582.1    558.2    581.8    557.4    570.9    558.6
scan           in  566 0   220.7    174.1    185.4    430.9    423.3    148.5    187.6    235.0
scan           out 566 -50 423.3    220.7    174.1    185.4    148.5    187.6    235.0    430.9
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

Hold slack at SS (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   207.2    199.0    189.2    186.6    225.0    189.3    198.8    184.7
retire pointer in  566 0   199.1    203.4    212.5    196.1    204.9    200.2    213.8    192.5
credits        out 566 -50 73.0     79.3     94.3     89.7     81.0     78.7     77.7     88.7
spill link     out 566 -50 72.6     88.4     66.9     88.2     73.4     88.8     70.5     80.9
spill credit   in  566 0   239.8    213.2    250.7    293.8    233.0    398.4    238.9    198.4
records        in  566 0   159.4    161.4    171.8    154.8    159.6    164.7    168.6    148.6
records        out 566 -50 55.6     64.6     118.1    137.6    72.1     82.5     100.1    132.5
control        in  566 0   202.9    205.0    217.4    202.8    205.1    206.1    210.4    192.5
status         out 566 -50 111.0    114.5    103.6    123.7    101.8    125.6    113.3    127.2
scan           in  566 0   186.2    171.8    236.4    248.9    248.1    421.6    412.5    388.8
scan           out 566 -50 248.1    118.0    108.2    120.2    421.6    412.5    388.8    248.9
============== === === === ======== ======== ======== ======== ======== ======== ======== ========

Hold slack at FF (ps)

============== === === === ======== ======== ======== ======== ======== ======== ======== ========
group          dir max min u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
============== === === === ======== ======== ======== ======== ======== ======== ======== ========
entries        in  566 0   84.9     80.4     78.5     79.1     88.1     73.2     81.8     80.5
retire pointer in  566 0   79.1     80.4     90.8     81.0     81.8     80.8     88.6     81.5
credits        out 566 -50 31.0     38.5     35.1     38.2     31.5     34.7     31.5     36.1
spill link     out 566 -50 31.3     36.1     26.9     35.4     30.3     37.6     29.0     29.5
spill credit   in  566 0   106.0    92.1     110.3    120.3    101.8    164.2    101.5    86.0
records        in  566 0   69.1     68.4     77.2     68.1     68.1     71.7     75.7     66.8
records        out 566 -50 23.4     27.1     47.2     59.7     24.8     38.3     38.5     55.2
control        in  566 0   82.9     82.0     92.7     85.1     83.1     84.3     89.5     80.8
status         out 566 -50 50.7     50.9     42.0     54.2     43.0     56.6     46.0     54.5
scan           in  566 0   75.6     75.2     111.7    113.7    113.8    192.5    190.7    179.5
scan           out 566 -50 113.8    53.0     38.9     37.7     192.5    190.7    179.5    113.7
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
u_slice0/clk        clk_tree_tap0_net 187.7, 217.1   131.6, 151.5   11,223    282.7 / 182.5
u_slice4/clk        clk_tree_tap0_net 187.8, 217.1   131.6, 151.5   11,223    282.7 / 182.5
clk_tree_quarter0/A clk_tree_tap0_net 186.9, 216.1   130.7, 150.4   7,594     297.2 / 189.1
u_slice1/clk        clk_tree_tap1_net 187.9, 217.3   131.7, 151.6   11,223    282.7 / 182.6
u_slice5/clk        clk_tree_tap1_net 188.1, 217.5   131.8, 151.7   11,223    282.8 / 182.6
clk_tree_quarter1/A clk_tree_tap1_net 187.2, 216.3   130.9, 150.6   6,483     290.0 / 183.5
u_slice2/clk        clk_tree_tap2_net 188.7, 218.1   132.7, 152.6   11,223    282.8 / 182.6
u_slice6/clk        clk_tree_tap2_net 188.6, 218.1   132.6, 152.6   11,223    282.8 / 182.6
clk_tree_quarter2/A clk_tree_tap2_net 187.8, 217.0   131.7, 151.5   1,241     290.5 / 177.7
u_slice3/clk        clk_tree_tap3_net 187.6, 216.9   131.8, 151.7   11,223    282.5 / 182.5
u_slice7/clk        clk_tree_tap3_net 187.6, 216.9   131.8, 151.7   11,223    282.5 / 182.5
clk_tree_quarter3/A clk_tree_tap3_net 186.8, 215.9   130.9, 150.6   912       267.3 / 165.6
=================== ================= ============== ============== ========= ===============

====================== ======== ======== ========
figure (ps)            limit    SS       FF
====================== ======== ======== ========
tap-to-tap skew (late) 20       2.2      2.2
skew over clk          100      55.5     47.7
insertion              595      513.3    339.5
====================== ======== ======== ========

The skew over ``clk`` runs over 106,014 register clock pins, from a slice's
reorder stage to a crossbar queue register. On the exports
of commit 55b60d4 the same figures were 2.7 and 2.0 ps, 58.5 and 48.5 ps and
521.6 and 344.6 ps.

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

Each ended with exit code 1. The last was run on the exports of commit 55b60d4
with a copy of the top's netlist. The first and third stand in ``make
checks-faults``, which was not run as a whole, because its placed slice
database is not in this build folder. They were run by hand with the same
commands.

Not run
-------

Flat timing ran in the functional mode only, so the scan rows above are
functional-mode figures and shift timing across the slice
edges is unchecked. The flat figures are the layout tool's, with the two
differences from the sign-off's timer above. The same script run at SS in
OpenSTA's ``sta`` on the exports of commit 55b60d4 ended with a segmentation
fault (exit 139) while it read the slices' SPEF into the flat design, so no
flat figure from OpenSTA exists.
