Slice clock tree and the SRAM clock pins
========================================

The slice builds its own tree from the ``clk`` pin at the middle of the
spine-facing edge, with BUFx12f (LVT) cells, clock wires priced on M5, the skew
bounded at 25 ps and, since the first sign-off run, a slew aim of 35 ps at the
register pins. The port budgets are then read again against the tree's mean
arrival, and setup and hold are repaired at SS and FF, hold with the kit's HB
delay cells and a margin of 10 ps. The top builds its spine quarters to the
insertion delay recorded here.

SRAM clock pins
---------------

The first run followed the usual ASAP7 remedy for a tree builder that puts the
SRAMs on a macro tree of their own: the twelve SRAM clock pins came off the
clock net before the tree was built and were then hung on the leaf net whose
buffer stood nearest. The leaves near the macros are sparse, so the SRAM clocks
got up to 73 um of wire and arrived 125 ps after the registers::

  372.6 network latency u_reorder_stage.u_store0.u_macro/rclk
  -100.693 hold at u_reorder_stage.u_store0.u_macro/wdata_in[43]

Hold repair then ran out of its buffer allowance with 616 SRAM and
scan inputs still failing. A second run left the SRAM pins on the net. Our tree
builder takes them as ordinary sinks of the register tree and balances them
with the registers, so there is no macro tree to undo. The clock report of each
stage now lists every SRAM clock pin against the mean register arrival.

The same first run also spent its setup repair on 968 paths from ``scan_en``
into the clock gates' SE pins, timed at the functional period because the flow
leaves ``scan_en`` free for hold repair of the shift paths. Their setup belongs
to the 10 ns shift clock, which sign-off times in its own mode, so the flow now
leaves setup from ``scan_en`` out (``flow/common/constraints.tcl``).

================================ ================ ==============
figure (after the tree, SS/FF)   SRAMs on leaves  SRAMs as sinks
================================ ================ ==============
SRAM clock against the mean      +120 to +125 ps  -1 to +12 ps
setup WNS at SS (ps)             10.8             31.5
hold WNS at FF (ps)              10.0             10.0
hold buffers                     2,998            1,895
hold buffers, share of cell area --               1.7%
cells                            37,731           35,635
================================ ================ ==============

Insertion delay
---------------

Mean arrival at the registers on the routed slice, extracted wires. The flow's
figures are those of ``final.clock.rpt``, and sign-off gives its own for the
second routed slice (``clock_arrival_clk_func_*``):

================================ ========== ========== ==========
run                              SS (ps)    TT (ps)    FF (ps)
================================ ========== ========== ==========
first routed slice, flow         226.0      --         132.4
with the slew aim of 35 ps, flow 242.3      --         142.3
the same, sign-off               241.4      177.9      142.1
================================ ========== ========== ==========

Sign-off puts the port registers within 8.3 ps of the mean (its bar is 47 ps),
the spread of all register arrivals at 29.4 ps, and the largest clock slew at
a register at 43.1 ps at the typical corner (limit 60 ps).

The tree builder reported 12.8 ps of skew at placement (latency 251.5 to
264.3 ps at the slow corner). The clock gates sit about 110 ps ahead of the
registers they feed, which the timer counts as skew between them.

Not checked
-----------

How far the insertion delay moves with the placement from run to run (226 and
242 ps at SS on two placements of the same netlist), which the top's spine
quarters have to follow.
