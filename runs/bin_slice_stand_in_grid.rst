Slice power grid on the stand-in netlist
========================================

The first floorplan of the slice stopped in the power grid. The RTL of the slice
was not in yet, so the run used a stand-in netlist with the slice's ports, its
eight macros and about 7,600 flops, kept outside the repository.

Cause
-----

The grid had M4 straps of 0.12 um on a 4.32 um pitch placed between the M2
rails, as the plan's M1/M2 rails and M4/M5 straps suggest. M2 and M4 both run
horizontally in ASAP7, so a rail can only reach M5 by a via stack, and within
about half a micron of each M4 strap those stacks found no room. The grid
generator then reported a channel on M2 along every strap, for both nets, and
stopped because it could not repair the channels (its messages are quoted in
the tool notes in ``tools/``).

A narrower strap (0.024 um) left the same channels, and without M4 straps the
grid built cleanly.

Fix
---

Each M4 strap now lies along a rail of its own net (offset 1.02 um, VDD and VSS
straps 0.27 um apart), and the grid connects M2 to M4 as well as M2 and M4 to
M5. The via stacks beside the straps are then no longer needed, and the grid
builds. The M2 to M4 vias themselves are removed again by the generator, so the
M4 straps reach the rails only through M5.

========================= ============== ==============
figure                    before         after
========================= ============== ==============
channels reported         51             0
M4 to M5 via arrays       none           1,495
rail to M5 via stacks     (no grid)      10,414
========================= ============== ==============

Not checked
-----------

The DEF holds no via between the M1 and M2 rails. Whether the cells' M1 rails
reach the grid, and the drop against the 0.5% budget, wait for the sign-off grid
and drop checks on a routed slice.
