Flat timing and clock figures, dry runs
=======================================

``scripts/flat_timing.tcl`` and ``scripts/clock_figures.tcl`` time the top and
its eight slices flat, one corner a session (``CORNER`` slow or fast), from
each level's final netlist and SPEF. ``scripts/flat_load.tcl`` reads them, by
default from the sign-off runs' exports (``layout/final.v`` and
``parasitics/CORNER.spef`` under ``build/signoff/LEVEL``), reads the slice's
SPEF once for each instance with ``-path``, and applies the top's functional
constraints with the slices' 10% SRAM derate and propagated clocks. A missing
file, a wrong corner or a top without eight slices fails at once::

  flat: FAIL, missing TOP_NETLIST build/checks/faults/missing.v

``flat_timing.tcl`` gives setup and hold WNS and TNS, and the worst slack of
paths through the slices' inputs and through their outputs, with the paths in
``build/checks/flat``. ``clock_figures.tcl`` finds the 12 taps by query (each
slice's ``clk`` pin, and every other input on the nets that reach them), and
reports tap-to-tap skew, the spread of clock arrival over every register and
macro clock pin of ``clk``, and the latest of them, against 20, 100 and 595 ps.
A slice pin has no arrival of its own in the flat design, so it takes the
latest arrival at the cells it drives inside the slice.

No routed top exists yet, so both scripts ran only on stand-ins: the netlists
of the placed slice and of trial top databases, with parasitics estimated from
the placement. They show that the scripts read, link and report, not any
figure of the design.

=================================== ===================================================
input                               result
=================================== ===================================================
top placed without a tree           flat timing ran in 26 s at SS, 4,427 drivers
                                    without parasitics (estimates leave some out);
                                    clock figures fail: 10,442 taps on 1 net
top with the H-tree, slices placed  12 taps found; quarter buffers 822 to 825 ps at
without a tree                      SS, slice pins about 4,350 ps, since the slices
                                    have no tree; all three figures fail
missing netlist                     fails before reading anything
=================================== ===================================================

Routed levels
-------------

On the routed top (``tile_sorter-route-12``, with its 173 router markers) and
the routed slice, from the sign-off runs' exports (top sign-off run 1, slice
sign-off run 4). The first try read the top's constraints before any clock
tree was known to them, so every port budget counted from an ideal clock and
each input missed hold by the trees' 500 ps (-396.2 ps). The script now reads
them as for a built tree, and takes the sign-off runs' SPEF names (SS, FF).

=========================== =============== =============
figure (ps)                 SS              FF
=========================== =============== =============
setup WNS / TNS             -42.0 / -194    +146.1 / 0
hold WNS / TNS              +25.3 / 0       -3.5 / -4.3
setup into / out of slices  +145.4          +511.8
hold into / out of slices   +168.2 / +89.3  +62.8 / +36.7
tap skew (limit 20)         21.8            16.8
domain skew (limit 100)     66.2            55.4
insertion (limit 595)       541.5           362.0
=========================== =============== =============

The worst setup paths end at ports: ``scan_out[2]`` from a link register of
slice 4 (timed in the functional mode, -42.0 ps) and the AXI write data
outputs (-23.7 ps). The paths across the slice edges meet with room at both
corners. The taps of columns 0 and 1 arrive 16 to 20 ps after those of
columns 2 and 3 at SS. All drivers were annotated; only the SRAM macros'
outputs and unread input ports are listed as unannotated (1,157 drivers).
The sign-off's SPEF names six H-tree nets of the top twice, once for the net
and once for the buffer of the same name (see the top's sign-off record).
Whether the flat run gave those nets their own parasitics was not checked, so
the tap figures are estimates until the clock script names them apart.

Open: whether the slice pin's arrival, taken at its root buffer, matches the
clock tree report of the top's own flow.

Route 14 with the ECO stage
---------------------------

From the exports of top sign-off run 4 (route-14 top with the ECO stage) and
slice sign-off run 5, with ``make flat-timing clock-figures``:

=========================== ============== ==============
figure (ps)                 SS             FF
=========================== ============== ==============
setup WNS / TNS             +1.1 / 0       +152.5 / 0
hold WNS / TNS              +0.3 / 0       -12.2 / -871.2
setup into / out of slices  +140.0         +494.9
hold into / out of slices   +168.9 / +79.7 +63.2 / +33.5
tap skew (limit 20)         13.3           10.4
domain skew (limit 100)     71.1           57.7
insertion (limit 595)       557.2          369.6
=========================== ============== ==============

The clock figures pass at both corners. The hold misses at FF are the AXI
read data inputs into the AXI master (``axi_rdata[196]`` to
``u_axi_master.refill_data[196]``, -12.2 ps), which the top's own sign-off
passes after the ECO, by 0.6 ps at the least. Flat timing counts the port budgets
from the mean clock arrival of every register, the slices' included, which
sits 12 ps earlier than the top's own at FF, so the same paths read 12 ps worse. The
same exports of top sign-off run 3, before the ECO, gave setup +6.8 and hold
-2.2 ps at SS and hold -15.7 ps at FF, with the same clock figures within
0.5 ps.

Port reference
--------------

The flat run now counts the top's port budgets from the top's own reference
register, as the top's sign-off does, and the AXI read data hold at FF reads
+0.6 ps. The figures of that run, the slice budgets at all eight placements
and the tap table are in the record *Flat timing across both levels,
window-64 run-4 exports*.
