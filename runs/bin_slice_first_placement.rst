Slice placement from the first RTL
==================================

This is the first pass of the slice's own RTL through synthesis, floorplan, scan
swap, global placement with stitching, and detailed placement with setup repair.
The RTL was read as it stood in the work tree at 07:07, before its first commit,
and was still being edited.

Result
------

Synthesis gave 29,363 cells, 11,765 of them registers, and 923 clock gates, all
instantiated in the RTL. That is about 60% more cell area than the plan's first
size (6,320 um2 with scan flops against 4,000 um2). At 54% the floorplan came out
161.1 x 97.2 um instead of the plan's 120 x 95 um, with the same arrangement of
macros. The synthesized netlist is equivalent to the RTL.

Placed timing is functional (``scan_en`` held at 0), at SS with scan flops, the
RTL's clock gates, 5% OCV, 10% on the macros and 28 ps of setup uncertainty,
with ideal clocks and placement parasitics:

=================================== ==============
figure                              placed
=================================== ==============
setup WNS at SS (ps)                27.7
setup TNS at SS (ps)                0.0
hold WNS at FF before the tree (ps) -12.6
global placement overflow           0.098
standard-cell area (um2)            6,667
utilisation of the free area        57.0%
cells                               32,404
SLVT share of cells                 5.5%
scan flops in 16 chains             11,765
=================================== ==============

The paths nearest to failing, by unit::

  unit                  under_100ps    failing   worst_ps
  u_bin_cache                    40          0       36.3
  u_reorder_stage                33          0       27.7

The worst path runs in ``reorder_stage`` from ``release_head`` through the slot
selection into ``s5_tile``, 16 gates deep. Hold misses before the tree are the
scan inputs into SI pins, which the functional mode still times because the scan
flop's library doesn't condition SI on SE; they are for hold repair after the
clock tree.

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed, and every rule of
``scripts/check_floorplan.tcl`` passed.

Not checked
-----------

Timing after the clock tree, hold repair, routing, IR drop and the abstract
views against a routed slice. The outline no longer matches the plan's 120 um
slice, so the top's outline and channels need recomputing from this size.
