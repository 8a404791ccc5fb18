Integration notes
=================

These notes are for the team that places the sorter in the GPU. Ports,
registers and behaviour are in the interface description; the floorplan and
clocking are in the specification.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF abstract, one
Liberty view per corner (SS, TT, FF, each written in its own session from
constraints without driving cells), the final Verilog netlist, the SPEF of
each corner and the SDC of each mode. The top's GDS contains the eight slice
instances. The slice's views are needed only by a team that re-places the
top.

Clocks and resets
-----------------

``clk`` (943 ps) enters at the centre of the south edge and feeds the
scripted H-tree. ``pclk`` (5.0 ns) is asynchronous to it. In scan shift both
run at 10 ns with ``scan_en`` high. Both resets are low active and
asynchronous, and are synchronised inside. ``rst_n`` must stay low for at
least four ``clk`` cycles and ``presetn`` for four ``pclk`` cycles, with the
clocks running, because the flip-flops have synchronous resets only. The AXI
port belongs to the core reset domain: reset the interconnect port with it.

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

The L2 return bus crosses the outline from west to east in exactly two
``clk`` cycles through registers without reset, so the cores' credit loop
sees the same latency in every state of the sorter.

Power
-----

The sorter has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at the slow corner. Its supply
pins are the M9 straps, which run under the GPU's bumps: 16 um pads on a
40 um grid for each rail. The IR-drop analysis feeds each rail at points on
the M9 straps under each pad, so a different bump map needs a new analysis.
Each slice's SRAMs draw 28 mW (4.0 mW per 256x64 and 3.0 mW per 128x64).

Software sequence
-----------------

After reset the sorter clears its tables (at most 300 ``clk`` cycles), during
which APB accesses end with PSLVERR. Software then writes BIN_BASE_LO,
BIN_BASE_HI and TILE_CHUNKS, sets FLUSH_PATCH to the last patch it has
submitted, and writes START with the first patch number. It raises
FLUSH_PATCH as it submits more patches. At the end of a pass it writes
COMMAND.FLUSH and waits for FLUSH_DONE, then COMMAND.DRAIN and waits for
DRAIN_DONE. The next pass begins at once with the patch after FLUSH_PATCH,
and its beats enter as soon as FLUSH_PATCH is raised again.
