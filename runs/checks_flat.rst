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

Open: the figures on routed levels with extracted SPEF, a check that the
slices' parasitics join the top's at the pins without unannotated drivers, and
whether the slice pin's arrival, taken at its root buffer, matches the
clock tree report of the top's own flow.
