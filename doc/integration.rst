Integration notes
=================

The sorter (``tile_sorter``) is handed to the GPU as one hard macro of
634.176 x 227.34 um in ASAP7, with its core clock at 943 ps. Inside it, eight
hardened slices (``bin_slice``, 155.52 x 97.2 um) stand in two rows either
side of a spine that holds the top's own logic. The macro routes signals on
M2 to M7, and its supplies are M9 straps over the whole outline. These notes
are for the team that places it. Ports, registers and behaviour are in the
interface description, and the floorplan and clocking are derived in the
specification.

Figures below come from the release run, the clean ``make signoff`` at commit
8231298 (README), and from hand-off views made from a build of the same
layouts.

Hand-off views
--------------

``make handoff`` fills one folder for each level, ``build/handoff/tile_sorter``
and ``build/handoff/bin_slice``. Every file comes from the layout flow's own
final database and views, so none is taken from a sign-off run. The slice's
folder is needed only by a team that places the slices again.

=========================== ==================================================================
file                        contents
=========================== ==================================================================
``LEVEL.gds``               layout; the top's takes in the layout of its eight slices
``LEVEL.lef``               abstract with outline, pins and obstructions, cut back to the outline
``LEVEL_slow.lib``          timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``       timing model at TT, 0.7 V, 25 C
``LEVEL_fast.lib``          timing model at FF, 0.77 V, 0 C
``LEVEL.v``                 final netlist without fillers and taps; the top's instantiates
                            ``bin_slice`` as a cell
``LEVEL_CORNER.spef``       extracted wires of the final layout, for slow, typical and fast
``LEVEL_func_CORNER.sdc``   constraints of the functional mode, ``scan_en`` held at 0
``LEVEL_shift_CORNER.sdc``  constraints of scan shift, ``scan_en`` held at 1, clocks at 10 ns
=========================== ==================================================================

Each timing model is written in a session that loads its own corner alone,
because with several corners loaded every model takes the slow clock-to-output.
It is written from the functional constraints without their input drivers,
which the model would otherwise count into every arc. The SPEF is OpenROAD's
extraction of the final DEF by the kit's rules, with each via at the
platform's resistance, as the sign-off extracts. The rules hold one process
corner, so the three SPEF files of a level are the same extraction.

The SDC files are plain SDC in ps and fF, which any timing session reads. The
project's own constraints take their port budgets from the layout's mean clock
arrival through a procedure of the sign-off, so the hand-off SDC is written by the
timing tool after those constraints have been applied, and a check rejects any
command that is not SDC. Each file is written in a session that loads its
corner alone, and each port budget counts from the register clock pin
nearest the mean arrival at that corner:

=========== ============ ============================================================ ================
clock       corner       reference pin of the port budgets                            ports
=========== ============ ============================================================ ================
``clk``     slow         ``g_station[0].u_spill_station.data[96]$_DFF_P_/CLK``         every core port
``clk``     typical      ``u_slice_link7.spill_chunk_stage[3]$_DFF_P_/CLK``            every core port
``clk``     fast         ``u_axi_master.g_entry[5].data[232]$_DFF_P_/CLK``             every core port
``pclk``    every corner ``u_apb_bridge.u_sync_clearing.stage1$_DFF_P_/CLK``           APB, chain 16
=========== ============ ============================================================ ================

Inputs are driven by ``BUFx2_ASAP7_75t_R`` of the library loaded for the
corner, and outputs carry 10 fF.

Timing the top from these files alone, with OpenSTA and no project script,
gave the slacks below (``scripts/handoff_readback.tcl``, on the hand-off views
of the layouts of commit 8231298; run record *Hand-off views read back*). In
the functional mode they are within 0.8 ps of the sign-off.

==================== ================== ================== ==================
slack (ps)           SS                 TT                 FF
==================== ================== ================== ==================
setup, func          +27.0              +143.6             +185.7
hold, func           +34.5              +19.9              +6.2
setup, shift         +4,482.0                              +4,726.1
hold, shift          +37.9                                 +16.0
==================== ================== ================== ==================

Pins
----

Every signal pin stands on the outline, on M4 and M6 at the west and east
edges and on M7 at the north and south edges. Pins of one interface are
placed in name order along the edge, a bus from bit 0 upwards and then the
single signals in alphabetical order, on every second track of the layers
shown (every fourth for the AXI port). The table is written by query of the routed top, and the
exact shapes are in the LEF.

.. include:: pin_map.inc

The L2 return bus runs on M6 over the north row of slices. It enters on the
west edge and leaves on the east edge at the middle of the north row, on every
second open M6 track, and its two stations stand in the north channels
between columns 0 and 1 and between columns 2 and 3, so that its wires never
come down into the spine. The AXI port stands on the north edge over slice 3
on every third open M7 track, the read channels east-most above the drain
unit, the write channels west of them, above the AXI master at the spine's
east end. The APB port, the resets, ``pclk``, ``irq`` and the scan ports stand
on the south edge over slice 6, and ``clk`` at the mouth of the centre south
channel.

Spilled chunks reach memory one a cycle at most, each slice's in the order
the slice sent them and the slices' in the round-robin order of the AXI
master's grants among the slices with a chunk ready, so that no slice waits
behind more than seven others. Each chunk is a single-beat write with ID 0,
and the next write waits until both its AW and W handshakes are done.

Clocks
------

``clk`` (943 ps) enters on M7 at 317.072 um on the south edge and feeds an
H-tree of 13 ``BUFx16f_ASAP7_75t_L`` buffers, which ends at twelve taps: the
eight slices' ``clk`` pins and one buffer for each quarter of the spine. Each slice
builds its own tree from its pin, and the spine quarters are built to the
slices' insertion. ``pclk`` (5.0 ns) is asynchronous to ``clk`` and enters on
the south edge beside the APB port.

The figures of the clock come from ``scripts/clock_figures.tcl`` on the
release run's exports, both levels timed flat. Each tap's arrival is its
latest, and a slice's pin takes the latest arrival at the cells it drives
inside the slice. Below a tap, the latest arrival at the registers that it
feeds is given less the tap's own.

======================= ========= ========= ================ ================
tap                     SS (ps)   FF (ps)   registers below  below, SS / FF
======================= ========= ========= ================ ================
``u_slice0/clk``        214.0     149.1     11,223           282.5 / 182.4
``u_slice1/clk``        213.3     148.4     11,223           282.5 / 182.4
``u_slice2/clk``        204.9     142.4     11,223           282.3 / 182.3
``u_slice3/clk``        205.3     142.7     11,223           282.4 / 182.4
``u_slice4/clk``        214.0     149.1     11,223           282.5 / 182.4
``u_slice5/clk``        213.2     148.4     11,223           282.5 / 182.4
``u_slice6/clk``        204.9     142.4     11,223           282.3 / 182.3
``u_slice7/clk``        205.3     142.7     11,223           282.4 / 182.4
``clk_tree_quarter0/A`` 213.1     148.2     6,442            322.3 / 212.6
``clk_tree_quarter1/A`` 212.4     147.5     5,014            330.8 / 223.3
``clk_tree_quarter2/A`` 204.0     141.5     2,866            280.9 / 180.3
``clk_tree_quarter3/A`` 204.4     141.8     5,046            305.1 / 188.5
======================= ========= ========= ================ ================

============================== ======================== ======================== ========
figure                         SS                       FF                       limit
============================== ======================== ======================== ========
skew between taps              9.9 ps                   7.6 ps                   20 ps
skew over every ``clk`` sink   97.6 ps                  88.2 ps                  100 ps
latest insertion               543.2 ps                 370.7 ps                 595 ps
============================== ======================== ======================== ========

The latest insertion is at a crossbar queue register in the spine
(``u_entry_xbar.g_queue[15].entry0[50]`` at SS). It lies below quarter 1,
whose latest register arrives 48 ps further below its tap than any slice's.

Resets and start-up
-------------------

Both resets are low active and asynchronous, and each passes its own
synchroniser inside. The flip-flops have synchronous resets only, so each
reset must be held with its clock running.

===== ===================================================================================
step  action
===== ===================================================================================
1     Start ``clk`` and ``pclk``, hold ``scan_en`` low.
2     Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``presetn`` for at least 4
      ``pclk`` cycles. The AXI port belongs to the core reset, so reset the interconnect's
      port and the tessellators with ``rst_n``.
3     Release both. The core clears its tables for at most 300 ``clk`` cycles, and APB
      accesses end with PSLVERR meanwhile. ``tessN_ready``, ``drain_valid``, the AXI valid
      signals, ``axi_bready`` and ``axi_rready`` stay low.
4     Write BIN_BASE_LO, BIN_BASE_HI and TILE_CHUNKS, and IRQ_ENABLE if the interrupt is used.
5     Set FLUSH_PATCH to the last patch submitted, then write START with the first patch
      number. The lanes open.
6     Raise FLUSH_PATCH as more patches are submitted. It must only be raised.
7     At the end of a pass write COMMAND.FLUSH and wait for FLUSH_DONE, then write
      COMMAND.DRAIN and wait for DRAIN_DONE. The next pass begins at once with the patch
      after FLUSH_PATCH, and its beats enter as soon as FLUSH_PATCH is raised again.
===== ===================================================================================

A core reset in mid-pass loses the pass, and the tessellators resend from the
patch that START names afterwards. An APB reset changes no setting or state
of the core.

Port timing
-----------

The sorter meets these budgets, taken from the clock arrival at its
reference register (*Interface of the tile-bin sorter*, *Port timing*), with a
minimum input and output delay of 0 ps. Inputs are assumed
driven by a ``BUFx2_ASAP7_75t_R`` and outputs to carry 10 fF.

========================= ================== ================
ports                     outside, in        outside, out
========================= ================== ================
``tess*``                 425 ps             425 ps
``l2_in``, ``l2_out``     425 ps             425 ps
``drain_*``               380 ps             380 ps
``axi_*``                 470 ps             470 ps
``apb_*``                 2.5 ns of ``pclk`` 2.5 ns of ``pclk``
others                    50% of the period  50% of the period
========================= ================== ================

The resets are bounded to one core period into their synchronisers and have no
hold check, and so are the crossings between ``pclk`` and ``clk``, whose data is
held while the handshake passes its synchronisers. The path from ``rst_n`` to
``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` is not timed: ``rst_n``
lowers them at once, and they never rise with it.

L2 return bus
~~~~~~~~~~~~~

``l2_in`` reaches ``l2_out`` exactly two ``clk`` cycles later through two
register stages, which stand in the north channels between columns 0 and 1
and between columns 2 and 3. The registers have
no reset, so the shader cores' credit loop sees the same latency in every
state of the sorter and through both resets.

Slice port budgets
~~~~~~~~~~~~~~~~~~

A team that places the slices again needs the slice's own port budgets. They
are given in the specification (*Tile-bin sorter specification*, Budgets).
The slack of each group of the slice's ports at each of its eight
placements, with both levels timed flat on the release run's exports, is
below; every entry is met.

.. include:: slice_budgets.inc

Power
-----

The sorter has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
the slow corner. Its supply pins are the M9 straps, which run north to south
over the whole outline: strap pairs under the GPU's bump columns, and on each
slice column's centre line a 2.0 um strap and a 1.2 um strap of each rail
with full stacks down to the slices' M5 straps. The
bumps are 16 um pads on a 40 um grid for each rail, VDD centred at
(20 + 40i, 15 + 40j) um and VSS at (40i, 40j - 5) um from the south-west
corner, so that each rail has a row of bumps within about 15 um of both rows
of slices' centre lines. The IR-drop analysis models each pad by four feed
points 4 um apart along each M9 strap of its rail under it (made from the
floorplan by ``flow/tile_sorter/power_sources.tcl``; 1,536 points on VDD and
1,323 on VSS). A different bump map needs a new analysis.

Power on the bench's workload at TT, from the release run's sign-off power
reports, is below. The top counts each slice at its own run's 68.95 mW.

=============== ============= ========== ============ ============== =============
level           total         clock      sequential   combinational  macros
=============== ============= ========== ============ ============== =============
``bin_slice``   69.0 mW       3.6 mW     1.8 mW       0.3 mW         63.3 mW (SRAMs)
``tile_sorter`` 568.3 mW      5.3 mW     5.1 mW       6.3 mW         551.6 mW (slices)
=============== ============= ========== ============ ============== =============

Leakage is 1.05 mW a slice and 0.28 mW for the top's own cells. The workload
runs 13,757 ns and takes 7,819 nJ at the top.

The static drop inside a slice is 0.36% (2.5 mV) against 0.5%. At the top the
sign-off feeds each slice's whole current in at the slice's centre line. With
the centre-line straps, stacks of six rows of cuts and the bump rows above,
the top's drop is 2.18% on VDD (at slice 4) and 2.30% (16.1 mV) on VSS (at
slice 3), against 2.5%.

Open misses
-----------

Each of these but the CI time stands in the pending list with its cause.
The slice is signed off. The top is not, since its verdict is SIGNOFF OPEN on
its die area goal.

====================== ===================================================================================
miss                   figure
====================== ===================================================================================
utilisation            54% target missed at the top: 40.0% over a spine of 122 rows, since three attempts
                       at 88 rows missed setup; the die area goal (135,955 um2) is missed at 144,174 um2
bench run time         the twelve bench runs take 125 s in the release run's slice sign-off and 128 s in
                       its top sign-off, against an aim of 40 s
CI time                about 37 minutes in a dry run at commit 044d284, against an aim of 20 minutes
====================== ===================================================================================
