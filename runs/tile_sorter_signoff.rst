Top sign-off runs 1 and 2
=========================

Run 1 is the whole sign-off of ``tile_sorter`` (``signoff run
signoff/tile_sorter.toml -j 6 --record``) on the first routed top
(``tile_sorter-route-12``, 173 router markers left), with the slice's views
from its signed-off layout. It was stopped after 95 minutes, in DRC, which
cuts the top into 317 windows and had done about 75 of them. Run 2 repeats the
checks that run 1 could not judge, with ``--only`` and its own folder, after
the H-tree nets were renamed (below).

Run 1
-----

======================= ======== ==========================================================
check                   verdict  figure or cause
======================= ======== ==========================================================
lock, size, design      PASS
placement, grid, macros PASS
bench, coverage         PASS     15 items; the runs took 131 s
corners, clocks, sdc    PASS
constrained, exceptions PASS
parasitics              FAIL     6 tree nets without parasitics (name clash)
slack                   FAIL     setup func SS -11.5 ps at 2 of 33,739 endpoints
                                 (``scan_in[0]`` to ``u_tess_bbox0.pair[3]/SI``); the
                                 other 35 items, hold among them, pass
electrical              FAIL     slew over 320 ps at 33 pins at SS (worst 383 ps), 1 at TT
                                 and FF
gatesim                 FAIL     final netlist refused (name clash); the synthesized
                                 netlist's runs failed at the first edge on a bench check
                                 that ran before reset (fixed in the bench since)
lvs                     FAIL     64 shorts between AXI nets at the north edge
routing                 FAIL     24 of 27 items, the router's last markers at x = 490 to
                                 496 um, y = 222 to 228 um
rtl, structure,         ERROR    final netlist refused (name clash)
crossings, equiv,
power, ir
drc, mutants, levels,   not run  the run was stopped
record
======================= ======== ==========================================================

The clock script named six H-tree nets like the buffers that drive them
(``clk_tree_half0``, ``clk_tree_tap0`` and others)::

  ERROR: Cannot add cell `\clk_tree_half0' because a signal with the same name was already created

The clock script now ends every tree net's name in ``_net``. The routed
database of run 1 had its nine tree nets renamed so, which changes no wire, and
its DEF and netlist were written again, before run 2.

Run 2
-----

``signoff run signoff/tile_sorter.toml --only
rtl,structure,crossings,equiv,parasitics,slack,electrical,gatesim,power,ir,levels
-j 8 --out build/so-top-2`` on the renamed database:

======================= ======== ==========================================================
check                   verdict  figure or cause
======================= ======== ==========================================================
parasitics              PASS     every loaded net extracted
gatesim                 PASS     22 items, synthesized and final netlists
power                   PASS     572.8 mW on the workload, each slice at its own run's
                                 69.1 mW
slack                   FAIL     setup func SS -15.7 ps at 4 of 33,739 endpoints
                                 (``scan_in[0]`` to ``u_tess_bbox0.pair[3]/SI``); hold
                                 func and shift FF -3.5 ps at 2 endpoints
                                 (``u_slice_link6.spill_data_out[124]`` to the AXI
                                 master's chunk buffer)
electrical              FAIL     as in run 1
structure               FAIL     51 constant AXI outputs and 227 unread input bits, not
                                 yet listed under ``[[allow]]``
crossings               FAIL     the shift-mode reset entry matched nothing (the shift
                                 mode is not searched)
equiv, rtl              FAIL     the slices' 128 scan inputs, which the synthesized
                                 netlist ties and the stitching rewires; the rtl check
                                 also left ``u_sorter_regs.passed`` undecided
ir                      FAIL     3.30% on VDD, 3.87% on VSS (limit 2.5%), worst at
                                 u_slice4 (80.7, 48.6 um) and u_slice0 (80.5, 184.7 um);
                                 572.8 mW in all
levels                  FAIL     the slice's signed-off report predates the spine RTL
                                 changes, which its function checks run
======================= ======== ==========================================================

The constant outputs and unread inputs are by design (AXI attributes the
master never varies, word-aligned APB addresses, one AXI ID, and the vertex
bits below a tile) and are now allowed with their reasons. The shift-mode
reset entry is gone, and the slices' scan inputs are listed as rewired under
``[[inserted]]``. None of these three changes has run yet.

Not run in either run: DRC of the whole top (stopped) and the mutant check
(which the same RTL and bench pass in the function run: 29 of 30 and 18 of 20
caught).


The drop is worst at the slices' supply pins near x = 80 um, in the
westernmost column, where the lanes, sequencer and crossbar also draw from
the spine's grid. The stacks from the top's M8 to the slices' M5 straps were
cut to two rows of cuts to free M6 tracks for routing (supply-stack record),
which adds resistance on the way into every slice; that has not been split
from the bump pattern's share. The slice's own drop (0.21% and 0.30%) comes on
top of these figures.
