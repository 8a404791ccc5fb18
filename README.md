# Balipa-TBS tile-bin sorter

The tile-bin sorter of a mobile GPU's tessellation front end. Four
tessellator lanes deliver domain triangles; the sorter maps each triangle's
bounding box to 32x32-pixel tiles and appends one 64-bit bin entry per tile to
that tile's bin, in patch submission order. Bins live in eight identical
slices (`bin_slice`, 256 tiles each), spill full 256-bit chunks to memory over
an AXI4 port and are read back in tile order over a 128-bit drain port. The
top level (`tile_sorter`) holds the four lanes' bounding-box units, the
crossbar, the patch sequencer, the AXI master, the drain unit, an APB register
block on its own clock and two stages of the shader cores' L2 return bus. It
is built in ASAP7 at 1.06 GHz (943 ps) with the eight slices hardened.

![Routed top level: eight slices in two rows, the spine between them](doc/images/tile_sorter_routed.png)

The routed top (route 14 with the ECO stage, made by `make
doc/images/tile_sorter_routed.png`): slices 0 to 3 north of the spine in R0, 4
to 7 south in MX, 656.6 x 233.3 um. The AXI port's wires rise on M7 over
slices 1 and 2 from their buffers in the spine to the north edge, and the APB
port's fall over slice 5 to the south edge.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv`, `runs/signoff.csv` and a record per run). The slice's come
from its sign-off run 5 at commit e87c5a5 on the same slice layout as run 4.
The top's come from the layout that the flow of commit c0439cb makes (route 14
with the ECO stage, on the frozen RTL) and from the top's sign-off run 4 on
it, started at commit 05b1440 with the pending list that the commit
recording it carries. Timing is at SS 0.63 V 100 C for setup and FF for hold, with 5% OCV, 10% on the SRAMs' typical-only views and 28 ps of setup
uncertainty. Figures that rest on the SRAMs' typical-only or abstract models
are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps | setup +45.1 ps at SS, hold +8.3 ps at FF | slice sign-off run 5 |
| core clock, top | 943 ps | setup and hold met (hold +0.6 ps at FF) | top sign-off run 4 |
| core clock, flat | 943 ps | setup +21.1 ps at SS; hold +14.4 ps at SS and -0.3 ps at FF (`tess3_valid`, a timer difference); across the slice edges setup +140.0 ps, hold +33.5 ps | `scripts/flat_timing.tcl` on the run-4 exports |
| slice port budgets | met at all eight placements | 264 of 264 entries met; least setup +140.0 ps at SS, least hold +33.5 ps at FF | `make slice-budgets` on the run-4 exports |
| slew | 320 ps | one pin at 322.4 ps at SS | top sign-off run 4 |
| appends per cycle, workload | 8 (goal 7.92) | 8.000 | bench `test=workload` |
| appends per cycle, full screen | recorded | 3.721 | bench `test=full_screen` |
| cells, slice / top | 24,000 / 16,000 planned | 35,884 / 68,904 routed (29,355 / 38,269 synthesized, the top with its slices as cells) | slice sign-off run 5; top final |
| utilisation | 54% | slice 53.9% at the floorplan, 60.8% routed; top 42.1% routed over a spine of 144 rows | `scripts/check_targets.tcl` |
| channels | at most 12 um | 4.03 um | `scripts/check_targets.tcl` |
| IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.21% VDD, 0.30% VSS; top 3.30% VDD, 3.87% VSS in the sign-off's model of the slices' current, 2.47% and 2.42% in the layout tool's (see Status) | slice sign-off run 5; top sign-off run 4; `make ir-stand-in` |
| power, workload at TT | recorded | slice 69.1 mW, top 572.9 mW | sign-off runs 5 and 4 |
| SLVT share | at most 32% | slice 1.6%, top 9.2% | `scripts/check_targets.tcl` |
| hold buffers | under 10% of cell area | slice 3.0%, top 8.64% | `scripts/check_targets.tcl` |
| tap-to-tap skew | 20 ps | 13.3 ps SS, 10.4 ps FF | `scripts/clock_figures.tcl` on the run-4 exports |
| skew in the domain | 100 ps | 71.1 ps SS, 57.7 ps FF | `scripts/clock_figures.tcl` |
| insertion | at most 595 ps | 557.2 ps SS, 369.6 ps FF | `scripts/clock_figures.tcl` |
| retire pointer to slices | at most 3 cycles | 3 (RTL assertion, every bench run) | bench |
| back-to-back appends | tail in one cycle | RTL assertion holds in every bench run | bench |
| scan shift | every chain | slice 16 chains of 735 to 736 flops; top 17 chains of 87 to 6,903 flops through the slices (110,437 flops) | `scripts/scan_shift.py` on the final netlists |
| control outputs after reset | none unknown | slice 7, top 13 known | `scripts/reset_check.py` |
| protocol model check | no error | ordering 5.3 M states, append 1.2 M states, no error | `make model` |

## Status

Not signed off. The state at the commit that carries this README:

- Closed: specification, interface, review table, Murphi models (`make
  model`), the whole RTL and the testbench (eleven runs; design, bench,
  coverage and mutant checks pass), and the slice from RTL to GDS, signed off
  by the command (SIGNOFF PASS with 27 checks, run 5, on the current RTL).
  Scan shift through every chain and the four-state reset check pass at both
  levels, and the clock figures pass flat across both levels.
- Top: routed to GDS at full size with no router marker, and run through the
  whole sign-off twice (runs 3 and 4, 92 and 85 minutes). Run 4, on the
  top with its ECO stage, ends SIGNOFF OPEN: 26 checks pass, among them slack,
  routing, LVS, equivalence, gate-level runs, mutants and levels, and
  electrical, DRC and IR stay open.
- Open at the top, each with its figure in `signoff/pending`: one pin 2.4 ps
  over the slew limit (left by the ECO stage's own rerouting); three M3
  corner-spacing markers where the top's M3 meets the slices' spine-facing
  edges (M3.S.6, which the router's rules do not hold; the deck samples 317 of
  the die's 1,584 windows, so the others may hold more); and
  the IR drop. The sign-off's grid analysis feeds each slice's whole current
  in at the middle of its M5 supply straps and reads 3.30% and 3.87% at the
  slices. The layout tool's analysis of the same database, with the same feed
  points, powers and resistances, spreads it over the slice's pins and reads
  2.47% on VDD and 2.42% on VSS (`make ir-stand-in`, which stands in until the
  command models a hardened block's current). That row is listed as a tool
  fault.
- Flat timing across both levels now counts the top's port budgets from the
  same reference register as the top's sign-off, and the AXI read data hold at
  FF reads +0.6 ps in both. It still misses hold at FF by 0.3 ps on
  `tess3_valid`, where the layout tool's timer gives one OA331x1 10 ps less
  delay than the sign-off's timer, which passes the path by 9.7 ps (flat
  timing record).
- The H-tree is drawn by the router at the least width: a double-width wire
  (0.064 um) is not legal on ASAP7's M6 and M7. A trial that draws the tree by
  script at 0.16 um, the next legal width, kept every wire through both
  routers and gave 4.0 ps between taps, but cost 10.5 ps of setup, not yet
  traced. It is built by `make tile_sorter-gds CLOCK_WIRES=1` from an empty
  build folder and becomes the default once a top built with it has its own
  sign-off run (H-tree record).
- The 54% utilisation target is missed at both levels: the top's spine needs
  144 rows to route (42.1%), and the slice grows from 53.9% at the floorplan
  to 60.8% with its tree and hold buffers.
- The twelve bench runs take 80 s in Verilator against an aim of 40 s, about
  half of it in drains of all 2048 tiles (bench run-time record). CI took about
  33 minutes against an aim of 20, most of it the function checks, which now
  run beside the layout steps. We estimate about 21 minutes from the step
  times (CI time record).
- Known weakness: several run records still quote the layout tool's messages,
  which belong with the tool notes.
- Each miss stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at commit 34f1531, the last commit that changed `rtl/`. Later RTL changes need a reason from a
report, a review or a failing test.

| level | standard cells | macros | outline at 54% | outline built |
|---|---|---|---|---|
| `bin_slice` | 6,320 um2 with scan flops at the floorplan, 7,066 um2 routed | 3,933 um2 (four 256x64, four 128x64 SRAMs) | 161.136 x 97.2 um = 15,662 um2 | the same |
| `tile_sorter` | 7,947 um2 with scan flops at the floorplan, 11,741 um2 routed | 125,299 um2 (eight slices) | 656.64 x 217.62 um = 142,898 um2 (spine of 86 rows) | 656.64 x 233.28 um = 153,181 um2 (spine of 144 rows) |

The top's outline at 54% counts its cells as placed (18% over the netlist
with scan flops) over the spine and the six channels, as the specification
derives it. That spine did not route, so the top is built with 144 rows, and
the 54% target stays open.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, with the SRAM, clock-gate and synchroniser wrappers |
| `sim/` | simulation models of the kit's macros and clock gate |
| `tb/` | self-checking testbench of `tile_sorter` |
| `model/` | Python reference model and case generator; Murphi models of the ordering protocol and the append pipeline |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: common stages and each level's setup, floorplan, clock, routing and ECO files |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools, with their versions |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, four-state reset, target figures, flat timing, clock figures, slice budgets at the eight placements, the top's grid-drop stand-in, the hand-off SDC check and read-back, and the pin map of the integration notes |
| `signoff/` | sign-off configuration per level, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table, sign-off figures and a record of each run that decided something |

## Building

Tools needed: the synthesis, layout, equivalence and simulation tools named
in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS signs a level
off.

```
make bin_slice-gds          # slice from RTL to GDS
make tile_sorter-gds        # top with eight slice abstracts, to GDS
make handoff                # GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode, in build/handoff/LEVEL
make model                  # Murphi models (outside CI; needs rumur)
make ci                     # the checks that CI runs
make signoff                # every level to GDS, the sign-off runs and the project's own checks
make ir-stand-in            # the top's grid drop with the slices' current spread over their pins
```

`build/` should be a link to a folder outside the checkout, so that every
run starts from committed files.

The test command is `bash .ci/run`.
