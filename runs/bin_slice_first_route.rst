First routed slice and its sign-off
===================================

The slice was taken from placement through its clock tree, global and detailed
routing, filler cells and the GDS merge, and then through a whole sign-off run.
The flow stages are ``6_cts``, ``7_groute``, ``8_route`` and ``final``, each
saved as a database and a DEF, and ``final.gds`` is streamed by KLayout with the
SRAM cells left empty (they have no layout in the kit and stand as their LEF
pins). The GDS carries pin shapes on datatype 251 and labels on datatype 2 of
M3 and M5, which is what the ASAP7 checks of sign-off read, so no pin shapes had
to be copied. The kit has no antenna rules, so ``check_antennas`` found nothing.

The first run signed off timing, routing, DRC and equivalence, and failed on
the power grid, on a buffer at the inputs and on the clock slew. We mended those
three in the flow and ran sign-off again.

Run 1: what failed
------------------

The grid had lost every M1 rail that lay under an M4 strap. The straps had been
laid along rails of their own net to get round the generator's unrepaired
channels (Slice stand-in grid record), and the generator then
dropped the vias of those rails, so a rail in every eight was cut off::

  FAIL  grid         5 of 7 items passed
          fail connected/VDD: 1118 pins and shapes are cut off: PHY_EDGE_ROW_4_Left_1262/VDD, ...
  FAIL  lvs          6 of 7 items passed
          fail opens: 2 of 36106 nets open: VDD (FILLER_4_10/VDD on M1 at 0.594 1.350 um does not reach port VDD), ...
  ERROR ir           0 of 2 items passed
          error drop/VDD: VDD is not in one piece; see the check grid

The M4 straps are gone and the rails reach the M5 straps through their own via
stacks every 2.16 um. ``check_power_grid`` found 236 cut-off shapes on the old
floorplan and none on the new one.

Eighteen inputs went from their pin into the reset gating of their input
registers with no buffer between, which the electrical check counts against
the port::

  fail port_buffers: 18 ports meet logic with no buffer or pad between: entry_valid, rec_req_valid, retire_ptr[0], ...

Detailed placement now puts a buffer on every input (120 BUFx3) before it
repairs the design.

Eight register clock pins had a slew of up to 67.7 ps at the typical corner
against a limit of 60 ps, on leaves that the router made longer than the tree
builder had estimated (43.4 ps was its largest at placement)::

  fail slew/func/TT: 67.72 ps (at most 60), u_bin_cache.a3_row[2]$_DFF_P_/CLK; 8 of 11765 pins over

The tree now aims at 35 ps at the register pins, and its largest slew at
placement fell to 37.1 ps.

Run 2
-----

With the three fixes, grid, lvs, ir, electrical and clocks passed, along with
placement, routing, DRC, equivalence, timing and the rest of the layout checks.
The static drop is 0.21% on VDD and 0.30% on VSS against the slice's 0.5%. What
still fails lies outside the layout:

- design: the slice's bench listed the slice's own RTL among its files, so the
  check read ``module bin_slice #(`` as a parameter override. The bench's list
  in ``designs/bin_slice.json`` now holds the rest of the RTL and the bench, and
  the design check passes alone (``--only design``).
- structure: ``entry_data[62]`` and ``entry_data[63]`` are read by nothing. These
  are the reserved bits of a bin entry.
- gatesim: every run fails from two of the three random starts, in both
  netlists, at 1000 ps, in the top's assertion ``retire_ptr_three_stages``,
  which is live before the core reset has acted. The RTL bench passes.
- record: ``runs/signoff.csv`` has no row for the slice yet, and only a whole
  run with ``--record`` writes one.

The run closed with::

  SIGNOFF FAIL bin_slice (not signed off): 24 passed; failed: design, gatesim, structure, record; ...

Mutants passed (96.7% caught, 90% in control logic), and so did coverage and
the bench, with 8 appends a cycle in the workload run.

Figures
-------

Setup and hold are sign-off's, functional mode, extracted wires and 5% OCV.
Flow figures are the flow's own timing of the same database.

===================================== ============== ==============
figure                                run 1          run 2
===================================== ============== ==============
sign-off checks failed (layout)       5              0
setup WNS at SS (ps)                  37.6           45.1
hold WNS at FF (ps)                   9.1            8.3
flow setup WNS at SS (ps)             24.9           19.7
flow hold WNS at FF (ps)              9.7            8.9
cells (fillers and taps aside)        35,434         35,884
standard-cell area (um2)              7,104.7        7,136.8
hold buffers, share of cell area      2.9%           2.9%
SLVT share of cells                   0.5%           1.6%
gcell edges over the route reserve    10             2
router violations                     0              0
wire (um)                             273,505        271,184
mean insertion delay, SS / FF (ps)    226.0 / 132.4  242.3 / 142.3
scan_en buffer tree                   --             382 buffers, 15 deep
static drop, VDD / VSS                not one piece  0.21% / 0.30%
===================================== ============== ==============

Not checked
-----------

The slice's abstract and timing views still come from the placed database, so
the top does not yet see the routed slice. The router warned of metal close to
the north edge in two places, which matters only if a neighbour
abuts there.
