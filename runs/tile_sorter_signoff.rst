Top sign-off runs
=================

Run 10: the release run at commit 47ec8ad
-----------------------------------------

The one change since run 9 that reaches the layout is the south edge's port
buffers, which now stand in the spine straight above their pins (flat timing
record, *South port buffers*). It was tried first as route 34 on the
release build of run 9, from detailed placement on, and judged by ``signoff
run --only slack,electrical``, ``--only ir`` and the flat run on its exports.

Run 10 is the top's whole sign-off inside ``make signoff SIGNOFF_JOBS=12``
from a clean clone at commit 47ec8ad with an empty build folder (2 hours 13
minutes 39 seconds for both levels and the own checks). Its layout came out
equal to route 34. The slice's run passed (28 checks) with the figures of
run 9. The top's verdict::

  SIGNOFF OPEN tile_sorter (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, faults, record

=============== ======== ==============================================================
check           verdict  figure or cause
=============== ======== ==============================================================
slack           pass     setup +13.9 ps at SS (``axi_wready`` to the AXI master's output
                         gate's enable), hold +4.7 ps at FF (``axi_rdata[35]``),
                         +18.5 ps at SS
electrical      pass     worst slew 289.8 ps at SS (limit 320)
ir              pass     VDD 2.27% (15.9 mV), VSS 2.44% (17.1 mV), limit 2.5%
power           pass     571.2 mW at TT on the workload run
routing, lvs    pass     0 violations, 0 opens, 0 shorts
drc             pass     308 of 1,536 windows read; 303,406 markers in 14 rules that
                         stock blocks break too, not judged
equiv, rtl,     pass
gatesim,
mutants, bench,
coverage
goals           open     die area 148,625 um2 against 140,062 (pending)
=============== ======== ==============================================================

Against run 9, setup at SS is 4.2 ps better and hold at FF 4.4 ps worse; the
drop is unchanged to 0.01 points. The own checks on the final exports, run
by ``make signoff`` itself:

======================== ==========================================================
check                    result
======================== ==========================================================
flat timing, slow        PASS: setup +3.6 ps (``axi_wdata[167]``), hold +18.6 ps
flat timing, fast        PASS: setup +145.9 ps, hold +4.2 ps
clock figures, slow      PASS: tap skew 2.2 ps, domain skew 55.5 ps, insertion 513.3 ps
clock figures, fast      PASS: tap skew 2.2 ps, domain skew 47.7 ps, insertion 339.5 ps
slice budgets            PASS: every entry met at the eight placements
scan shift, reset check  PASS at both levels
targets, slice           PASS
targets, top             FAIL: utilisation 28.7% (54% target); the rest pass
======================== ==========================================================

``make signoff`` therefore ended with an error, on the top's die area goal and
utilisation target alone, both in the pending list. The DRC check alone was
then run again on the same release build with another draw of windows
(``signoff run signoff/tile_sorter.toml --only drc --seed 2 -j 10``, 87
minutes, and the slice's at ``-j 4``, 13 minutes). Both passed, the top on
308 windows with 298,869 markers in the 14 stock rules, the slice on 36 with
23,766 markers in 10. How far the two draws overlap was not measured.

Run 9: the release run at commit 55b60d4
----------------------------------------

Run 8 found three DRC rules at the top. Each was mended at its cause:

- V6.M6.EN.1: the drawn H-tree's end via now has an M6 pad 11 nm past both
  ends of its V6 bar, and the clock wire stage claims the larger pad.
- M6.W.2: the stacks from the top's M8 straps to the slices' M5 pins take at
  most six rows of cuts, so their M6 pads are 0.554 um tall against 0.64 um.
- M4.S.2 inside the slice: the slice's grid script takes out the vias whose
  M4 pads come within 0.084 um of a macro's pin edge once the grid generator
  has run (110 vias on the strap at 138.840 um, at the east banks). The
  nearest pad then stands 0.2 um from the pin edge at those banks.

The slice fix was first made by moving the east banks two sites west. That
slice passed its own whole sign-off (setup +47.5 ps, hold +8.7 ps), but its
timing views changed, and so did the top's netlist. The top's global-route
stage then had its whole setup repair taken back by the layout tool, whose
full timing at the end read worse than at the start (tool notes in
``tools/``), and the top routed at -101.9 ps (route 32). Four changes to that
repair call (no cell moves, no pin swaps, a narrower set of moves, a second
call) were taken back the same way. The same top flow with the slice's
unchanged views reached -31.4 ps at global route and +11.8 ps after routing
(route 33), so the slice's fix became the via removal, which leaves its views
byte for byte as they were.

Run 9 is the top's whole sign-off inside ``make signoff SIGNOFF_JOBS=12``
from a clean clone at commit 55b60d4 with an empty build folder (2 hours 13
minutes for both levels and the own checks). The slice's run passed (28
checks) with the figures of run 8. The top's verdict::

  SIGNOFF OPEN tile_sorter (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, faults, record

=============== ======== ==============================================================
check           verdict  figure or cause
=============== ======== ==============================================================
slack           pass     setup +9.7 ps at SS (``axi_arready`` to the refill request
                         gate's enable), hold +9.1 ps at FF, +36.8 ps at SS
electrical      pass     worst slew 304.8 ps at SS (limit 320)
ir              pass     VDD 2.27% (15.9 mV), VSS 2.44% (17.1 mV), limit 2.5%
power           pass     570.7 mW at TT on the workload run
routing, lvs    pass     0 violations, 0 opens, 0 shorts
drc             pass     308 of 1,536 windows read; 289,705 markers in 14 rules that
                         stock blocks break too, not judged
equiv, rtl,     pass
gatesim,
mutants, bench,
coverage
goals           open     die area 148,625 um2 against 140,062 (pending)
=============== ======== ==============================================================

Compared with run 8, setup at SS is 12.6 ps lower and the drop 0.3 points
higher on both rails, from the fewer cuts in the stacks to the slices. The
DRC check read a fifth of the die, drawn by its seed. The three fixes work by
construction wherever the shapes occur, and the slice's pads were measured
in its database at all eight macros. The DRC check alone was then run again
on the same release build with another draw of windows (``signoff run
signoff/tile_sorter.toml --only drc --seed 2 -j 12``, 63 minutes, and the
same for the slice): both passed, the top on 308 windows with 289,262 markers
in the 14 stock rules, the slice on 36. How far the two draws overlap was not
measured, and the windows that neither read were not checked.

The own checks on the final exports (``make -k CHECK_SOURCE=final checks
flat-timing clock-figures slice-budgets``; the fast corner of the flat run was
run by hand after the slow one stopped the loop):

======================== ==========================================================
check                    result
======================== ==========================================================
flat timing, slow        FAIL: setup -4.6 ps on ``scan_out[0]``, hold +23.3 ps
flat timing, fast        PASS: setup +163.0 ps, hold +7.1 ps
clock figures, slow      PASS: tap skew 2.7 ps, domain skew 58.5 ps, insertion 521.6 ps
clock figures, fast      PASS: tap skew 2.0 ps, domain skew 48.5 ps, insertion 344.6 ps
slice budgets            PASS: every entry met at the eight placements
scan shift, reset check  PASS at both levels
targets, slice           PASS
targets, top             FAIL: utilisation 28.7% (54% target); the rest pass
======================== ==========================================================

The flat miss is on a functional output path from the last flop of chain 0
(``u_slice_link4.entry_valid``) through ten buffers to ``scan_out[0]``. The
flat run, in the layout tool's timer, captures the output budget at its
reference register's early arrival (422.8 ps). OpenSTA takes the late one,
and on the hand-off views with the sign-off's SPEF gives the same path
+57.8 ps, so the top's sign-off passes it (flat timing record).

Runs 7 and 8 below came before these fixes.

Runs 7 and 8: the clean ``make signoff``
----------------------------------------

Run 7 is the top's whole sign-off inside ``make signoff SIGNOFF_JOBS=14`` from
a clean clone at commit 9a3454c with an empty build folder (130 minutes for
both levels). Its verdict was SIGNOFF FAIL: 27 checks passed, DRC failed on
three of its six items and the die area goal was open. Its figures are those
of ``runs/signoff.csv``; its report was lost with the build folder when the
machine was laid anew, so the rules were not read.

Run 8 was the release run before: ``make signoff SIGNOFF_JOBS=10`` from a clean clone
at commit 663baf0 with an empty build folder. The slice's run passed; the
top's run refused to start, because a folder left by a stopped earlier start
stood in the build folder, and was started again by hand with the same
command at ``-j 14`` after that folder was removed, followed by the own checks
that ``make signoff`` runs. The top's layout is the flow of commit cc62d18
(drawn H-tree, centre-line grid), and every figure equals run 7's. Verdict::

  SIGNOFF FAIL tile_sorter (not signed off): 27 passed; failed: drc; open:
  goals; not applicable: frozen, antenna, rebuilt, faults, record

=============== ======== ==============================================================
check           verdict  figure or cause
=============== ======== ==============================================================
slack           pass     setup +22.3 ps at SS (``axi_arready`` to the refill request
                         gate's enable), hold +8.9 ps at FF, +32.3 ps at SS
electrical      pass     worst slew 300.4 ps at SS (limit 320)
ir              pass     VDD 1.93% (13.5 mV at ``u_slice4``), VSS 2.16% (15.1 mV at
                         ``u_slice3``), limit 2.5%
power           pass     570.8 mW at TT on the workload run
routing, lvs    pass     0 violations, 0 opens, 0 shorts
equiv, rtl,     pass
gatesim,
mutants, bench,
coverage
levels          pass     the slice's run in the same release run
drc             fail     V6.M6.EN.1 2 markers, M6.W.2 57, M4.S.2 18 (causes in the
                         pending list); the deck read 308 of 1,536 windows;
                         292,915 markers in 14 rules that stock blocks break too
goals           open     die area 148,625 um2 against 140,062 (pending)
=============== ======== ==============================================================

The own checks on the final exports of run 8 (``make -k CHECK_SOURCE=final
checks flat-timing clock-figures slice-budgets``):

======================== ==========================================================
check                    result
======================== ==========================================================
flat timing, slow        PASS: setup +12.2 ps, hold +23.3 ps
flat timing, fast        PASS: setup +161.8 ps, hold +7.1 ps
clock figures, slow      PASS: tap skew 3.3 ps, domain skew 55.5 ps, insertion 518.8 ps
clock figures, fast      PASS: tap skew 3.3 ps, domain skew 46.6 ps, insertion 342.3 ps
slice budgets            PASS: every entry met at the eight placements
scan shift               PASS: slice 16 chains of 700 to 701 flops; top 17 chains of
                         87 to 6,625 flops (106,037 flops)
reset check              PASS: slice 7, top 13 control outputs known after reset
targets, slice           PASS
targets, top             FAIL: utilisation 28.7% (54% target); SLVT 12.7%, hold
                         buffers 4.23%, channels 4.03 um pass
======================== ==========================================================

The M4.S.2 markers lie inside the slice's own layout, which its run passed:
its deck read 36 of the slice's 160 windows and none of them held the
slice's strap at x = 138.864 um beside the SRAMs' west edge.

Run 5, on route 25, was the first on the window-32 top. Its equivalence
check failed on registers whose scan buffer the chain stage had moved, which
led to commit 0c00dae and route 27; its other figures were not kept.

Run 6 was a whole run (``signoff run signoff/tile_sorter.toml -j 14
--record``) on route 27 (flow of commit 0c00dae, router's H-tree). The
machine was shut down about 20 minutes in, so it has no verdict and its
figures were not recorded. The checks that had finished:

=============== ======== ==============================================================
check           verdict  figure or cause
=============== ======== ==============================================================
electrical      pass
slack           fail     setup -7.7 ps at SS at 2 endpoints (``axi_arready`` to the
                         address channel's clock-gate enable in ``u_axi_master``);
                         hold -4.6 ps at FF on 11 scan inputs in ``u_axi_master``
                         behind ``u_slice_link2``'s spill chunk registers
equiv           fail     10 registers of ``u_axi_master.g_slice[4]``'s spill buffer:
                         the chain stage had moved a buffer that also drove logic
=============== ======== ==============================================================

The chain fault was mended in commit 586846b, and the stage now stops if any
input other than a chain's changes its driver. The slack misses did not come
back with the drawn H-tree (H-tree record, routes 29 and 31).

Runs 1 to 4
-----------

Run 4 is the second whole run (``signoff run signoff/tile_sorter.toml -j 12
--record``, 85 minutes), on the route-14 top with the ECO stage (flow of commit
c0439cb), started at commit 05b1440 with the pending list as the commit that
records it has it. Its verdict::

  SIGNOFF OPEN tile_sorter (not signed off): 26 passed; open: ir, drc,
  electrical; not applicable: frozen, antenna, rebuilt, faults, record

=============== ======== ==============================================================
check           verdict  figure or cause
=============== ======== ==============================================================
slack           pass     setup +23.7 ps at SS, hold +0.6 ps at FF
electrical      open     slew 322.4 ps at one pin at SS (``load_slew3203/A``, limit 320)
drc             open     the same 3 markers of M3.S.6 as run 3, on 317 of 1,584 windows
ir              open     3.30% VDD, 3.87% VSS at the slices (tool row; 2.47% and 2.42%
                         in the layout tool's analysis)
equiv, rtl      pass     with the slices' scan inputs held at 0
routing, lvs    pass     0 violations, 0 opens, 0 shorts
mutants         pass     survivors 14 and 93 only (argued equivalent); 109 is caught
                         by the credits run's new check
bench, gatesim  pass     the credits run's new check and the flush_drain pass included
levels          pass
=============== ======== ==============================================================

Run 3 is the first whole sign-off of ``tile_sorter`` that ran to its end
(``signoff run signoff/tile_sorter.toml -j 14 --record``, 92 minutes, at
commit 2d7b196 with the slice's run-5 figures already in ``runs/signoff.csv``).
It judged the route-14 top (AXI port buffers in the spine,
0 router markers; route record), with the slice's views from its signed-off
layout and the slice's whole run 5 on record. Its verdict::

  SIGNOFF FAIL tile_sorter (not signed off): 18 passed; failed: structure,
  crossings, routing, lvs, levels, record; open: equiv, rtl, ir, drc, slack,
  electrical; not applicable: frozen, antenna, rebuilt, faults

The six that "failed" passed every item but one: each still had its row on
the pending list, which the command asks to remove. The rows are gone now.

=============== ======== ==============================================================
check           verdict  figure or cause
=============== ======== ==============================================================
slack           open     setup +23.7 ps at SS; hold -3.1 ps at FF at 11 of 33,733
                         endpoints, all AXI read data inputs
                         (``axi_rdata[215]`` to ``u_axi_master.refill_data[215]/D``)
electrical      open     slew over 320 ps at 25 pins at SS (worst 372 ps), 5 at TT,
                         2 at FF
routing, lvs    pass     0 violations, 0 opens, 0 shorts
drc             open     3 markers of M3.S.6 (corner-to-corner spacing of M3) where
                         the top's M3 meets the slices' spine-facing edges, on 317 of
                         the die's 1,584 windows; 277,994 markers in 14 rules that
                         stock blocks break too are not judged
ir              open     3.30% VDD at u_slice4, 3.87% VSS at u_slice0 (limit 2.5%);
                         see the record of the top's static drop
equiv, rtl      open     the configuration named the slices' scan inputs as ports;
                         with them held at 0 instead, both pass (run 3b)
structure,      pass
crossings
power           pass     572.9 mW at TT on the workload run
mutants         pass     30 drawn, survivors 14 and 93 (argued equivalent in the
                         verification plan) and 109 (``s3_class`` of slice 2's
                         reorder stage stuck at 1, no test yet)
bench,          pass     appends per cycle 8.000, full screen 3.721
coverage,
gatesim
levels          pass     the slice's whole run 5 is on record for this GDS and RTL
=============== ======== ==============================================================

Run 3b is ``--only equiv,rtl`` with its own folder after the ``[[inserted]]``
entry was changed: both checks pass all their items but the stale pending row.

Runs 1 and 2
------------

Run 1 is the whole sign-off of ``tile_sorter`` (``signoff run
signoff/tile_sorter.toml -j 6 --record``) on the first routed top
(``tile_sorter-route-12``, 173 router markers left), with the slice's views
from its signed-off layout. It was stopped after 95 minutes, in DRC, which
cuts the top into 317 windows and had done about 75 of them. Run 2 repeats the
checks that run 1 could not judge, with ``--only`` and its own folder, after
the H-tree nets were renamed (below).

Run 1
~~~~~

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
~~~~~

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

Run 11: release 1.1, the spill chain at 122 rows
------------------------------------------------

``make signoff SIGNOFF_JOBS=12`` from a clean clone at commit a9320df with an
empty build folder, 11:48 to 14:14 (2 hours 25 minutes). The slice's views
were byte-identical to release 1.0's, and its sign-off passed again (SIGNOFF
PASS, 28 checks, setup +46.1 ps SS, hold +7.2 ps FF). The top's build equalled
the 122-row route of the working checkout (route 35) at global route and
route.

=============== ======== ==================================================
check           verdict  figure
=============== ======== ==================================================
slack           pass     setup +18.1 ps SS, hold +1.3 ps FF
electrical      fail     2 pins over 320 ps: ``input572/A`` 335.7 ps (the
                         L2 input buffer of ``l2_in[75]``), ``load_slew8609/A``
                         320.4 ps
ir              fail     VSS 2.515% (17.6 mV at slice 3); VDD passes
drc             pass     295 of 1,472 windows
goals           open     die area 144,174 um2 against 135,955
others          pass     26 checks in all, LVS, equivalence, routing, bench,
                         coverage, mutants, gatesim, power (567.8 mW)
=============== ======== ==================================================

The slew at ``input572/A`` sits on a net that the port drives, 154 um over
slice 0 to the first L2 station, which the ECO stage cannot mend (it resizes
drivers and splits nets behind a cell); bit 75 alone reads over 300 ps in the
flow's extraction, so its route detours. The VSS drop moved from 2.44% in
release 1.0 to 2.515% with the AXI master's write buffer at the east end
under slice 3. Own checks on the exports: scan shift (17 chains), the reset
check, clock figures (tap skew 10.3 ps, domain skew 75.9 ps, insertion 523.0
ps at SS) and the AXI master's unit testbench pass; flat timing fails at FF
by -0.2 ps of hold at one endpoint; the top's target check fails on
utilisation (40.0% against 54%) alone. None of these was mended in this
session; each is in ``signoff/pending``.

Run 12: release 1.2, the START and reset repairs and the sign-off's extraction
------------------------------------------------------------------------------

``make signoff SIGNOFF_JOBS=12`` from a clean clone at commit 8231298 with an
empty build folder, 05:47 to 08:16 (2 hours 29 minutes). The RTL has the third
open-state register at each lane and the shorter core reset pipeline, the
constraints the named false path from ``rst_n`` to the AXI valids, and the
flow OpenROAD's extraction with the platform's via resistances at every
routed stage. The feed points sit under bump rows 5 um south of the die's
corner grid. The slice's layout is unchanged, and its views changed only
with the extraction. The slice signed off again (SIGNOFF PASS, 28 checks,
setup +46.1 ps SS, hold +7.2 ps FF, 69.0 mW). The top's ``final.def`` is
byte-identical to the working checkout's build of the same commit.

::

  SIGNOFF OPEN tile_sorter (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, faults, record

=============== ======== ==================================================
check           verdict  figure
=============== ======== ==================================================
slack           pass     setup +26.9 ps SS, hold +6.2 ps FF (+34.5 SS)
electrical      pass     no pin over 320 ps
ir              pass     VDD 2.18% (u_slice4), VSS 2.30% (u_slice3)
drc             pass     295 of 1,472 windows
power           pass     568.3 mW at TT on the workload
goals           open     die area 144,174 um2 against 135,955
others          pass     LVS, equivalence, routing, crossings, sdc,
                         exceptions, bench (128 s), coverage, mutants,
                         gatesim, levels
=============== ======== ==================================================

Against run 11, hold at FF rose from +1.3 to +6.2 ps because the ECO stage
now sees the sign-off's extraction: the routed top read -1.0 ps of hold at FF
in the flow, and the ECO gave five endpoints a delay cell each (+5.5 ps in
the flow). Its slew rounds mended the two pins over 320 ps that the flow's
extraction now also sees (324.2 and 323.7 ps). The project's own checks on
the exports: flat timing passes (setup +26.1 ps SS and +183.0 ps FF, hold
+23.3 ps SS and +6.3 ps FF), clock figures pass (tap skew 9.9 and 7.6 ps,
domain skew 97.6 and 88.2 ps, insertion 543.2 and 370.7 ps, SS and FF), slice
budgets pass at all eight placements, scan shift, the reset check and the AXI
master's unit testbench pass, and the top's target check fails on utilisation
(40.0% against 54%) alone. ``make signoff`` therefore exits with an error.
