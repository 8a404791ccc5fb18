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
is built in ASAP7 at 1.06 GHz (943 ps) with the eight slices hardened and a
reorder window of 32 open patches a slice.

![Routed top level: eight slices in two rows, the spine between them](doc/images/tile_sorter_routed.png)

The routed top of the release run (commit 47ec8ad; made by
`make doc/images/tile_sorter_routed.png`):
slices 0 to 3 north of the spine in R0, 4 to 7 south in MX, 634.2 x 234.4 um.

**Release 1.0, not signed off at the top.** Release 1.0 is the design of
commit 47ec8ad, built and judged by the clean `make signoff` whose figures
follow; the commits after it change only documents, run records and a
figure in the pending list. The slice signs off (SIGNOFF PASS, 28 checks). The top ends SIGNOFF OPEN: all of
its 28 judged checks pass, DRC included, and only the outline's area goal is
open, with the 54% utilisation target behind it (three attempts, below).
Flat timing, the clock figures, the slice budgets, scan shift and the reset
check pass on the release exports. Since not every level passes, `signoff
run --release` was not run.

## Targets and results

Timing is at SS 0.63 V 100 C for setup and FF for hold, with 5% OCV, 10% on
the SRAMs' typical-only views and 28 ps of setup uncertainty. Figures that
rest on the SRAMs' typical-only or abstract models are estimates. The figures
come from the release run: `make signoff SIGNOFF_JOBS=12` from a clean clone
at commit 47ec8ad with an empty build folder, every level built from committed
files and the project's own checks run on the exports (2 hours 13 minutes),
then `make handoff` in the same clone (top sign-off record, run 10). Every
run is in `runs/` (`runs.csv`, `signoff.csv` and a record per run).

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps | setup +46.1 ps at SS, hold +7.2 ps at FF | release run, slice sign-off |
| core clock, top | 943 ps | setup +13.9 ps at SS, hold +4.7 ps at FF | release run, top sign-off |
| core clock, flat | 943 ps | setup +3.6 ps at SS, +145.9 ps at FF; hold +18.6 ps at SS, +4.2 ps at FF | `scripts/flat_timing.tcl`, release run |
| slice port budgets | met at all eight placements | every entry met | `make slice-budgets`, release run |
| slew | 320 ps | worst 289.8 ps at SS | top sign-off, release run |
| IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.36% (2.5 mV); top 2.27% VDD, 2.44% VSS | release run, both sign-offs |
| appends per cycle, workload | 8 (goal 7.92) | 8.000 | bench `test=workload` |
| appends per cycle, full screen | recorded | 3.721 | bench `test=full_screen` |
| appends per cycle, about 97 patches open at once | recorded | 5.06 (lanes held at the window of 32) | bench `test=open_patches` |
| cells, slice / top | 24,000 / 16,000 planned | slice 28,099 synthesized, 33,994 placed; top 38,182 synthesized with its slices as cells, 60,602 placed | release run, both sign-offs |
| utilisation | 54% | slice 53.9% at the floorplan; top 28.7% (148-row spine, open) | `scripts/check_targets.tcl`; top outline record |
| SLVT share | at most 32% of cells | slice 0.1%, top 13.5% | `scripts/check_targets.tcl`, release run |
| hold buffers | under 10% of cell area | slice 2.93%, top 3.82% | `scripts/check_targets.tcl`, release run |
| channels between slices | at most 12 um | 4.03 um | `scripts/check_targets.tcl`, release run |
| die area goal | slice 15,663 um2, top 140,062 um2 | slice 15,117 um2; top 148,625 um2 (open) | release run, `goals` |
| DRC | no marker beyond a stock block's rules | none at either level on the windows read (top 308 of 1,536, slice 36 of 160), nor on a second draw | release run, `drc`; `--only drc --seed 2` |
| power, workload at TT | recorded | slice 69.0 mW, top 571.2 mW | release run, both sign-offs |
| tap-to-tap skew, domain skew, insertion | 20 ps, 100 ps, 595 ps | 2.2 ps SS, 2.2 ps FF; 55.5 ps SS, 47.7 ps FF; 513.3 ps SS, 339.5 ps FF | `scripts/clock_figures.tcl`, release run |
| retire pointer to slices | at most 3 cycles | 3 (RTL assertion, every bench run) | bench |
| scan shift | every chain | slice 16 chains of 700 to 701 flops; top 17 chains of 87 to 6,625 flops through the slices | `scripts/scan_shift.py`, release run |
| control outputs after reset | none unknown | slice 7, top 13 known | `scripts/reset_check.py`, release run |
| hand-off views read back | within a few ps of the sign-off | setup +18.0 ps at SS, hold +11.7 ps at FF; with the sign-off's SPEF +18.2 ps and +4.3 ps | `scripts/handoff_readback.tcl`, release run's hand-off |
| protocol model check | no error | ordering 5.3 M states, append 1.2 M states, no error | `make model` |

## Status

- Closed: specification, interface, review table, Murphi models (`make
  model`), the RTL at a reorder window of 32 and its testbench (twelve runs;
  design, bench, coverage and mutant checks pass at both levels), and the
  slice from RTL to GDS, signed off by the command (SIGNOFF PASS, 28 checks,
  in the release run). The top is routed to GDS with no router marker and the
  drawn H-tree, and every judged check of its sign-off passes, DRC, IR,
  slack, equivalence, LVS and levels among them. The three DRC rules of the
  run at commit 663baf0 are mended at their causes (design review F9 to F11).
  Scan shift, the four-state reset check, the clock figures and the slice
  budgets pass at both levels. `make handoff` builds every view of both
  levels from the release build, and the read-back is recorded. Flat timing
  passes at both corners since the south edge's port buffers stand in the
  spine (design review F13).
- Open, each but the CI time with its figure in `signoff/pending`:
  - The top's 54% utilisation and its die area goal: spines of 74 and 96 rows
    did not route, so the top is built at 148 rows (three attempts, top outline
    record).
  - Bench run time: 80 s alone, and 101 s in the release run's slice
    sign-off and 110 s in its top sign-off, against an aim of 40 s.
  - CI time: 23 min 11 s in its last timed run (commit 0c00dae), and 25 min
    38 s in the machine's landing check of commit e0187b3, against 20 (CI
    time record).
- Known weaknesses: the top's global-route setup repair can be taken back
  whole by the layout tool when its full timing ends worse than it began; a
  changed slice view sent the same RTL and flow from +11.8 ps to -101.9 ps
  at route (design review F12), so a new slice layout needs a check of the
  top's global-route figures. The DRC deck reads 308 of the top's 1,536
  windows and 36 of the slice's 160 a run; on the release build a second
  draw (`--seed 2`) passed at both levels too, as it did at commit 55b60d4,
  and the three fixes work by construction, but windows that no draw read
  are not checked. The top's drop, 2.44% on VSS, leaves 0.06 points to the
  limit. Margins are thin in places: the top's hold at FF
  is +4.7 ps and the flat run's setup at SS +3.6 ps, where the layout tool's
  timer captures output budgets at the reference register's early arrival and
  the sign-off's at the late one (flat timing record). The hand-off SDC's
  reference pins are chosen on the flow's extraction; on the sign-off's, the
  slow one arrives 4.3 ps earlier than the sign-off's own choice.
- CI's own run of the final commit follows the landing.

## RTL freeze

The RTL is frozen again at commit a6965c7 (reorder window 32), the last
commit that changed the design's logic; commit a12104e later changed only a
testbench assertion in `rtl/tile_sorter.v`. The outlines on the slice's basis
(the scan netlist's standard cells at the floorplan over the area beside the
macros):

| level | standard cells | macros | outline at 54% | outline built |
|---|---|---|---|---|
| `bin_slice` | 6,025 um2 with scan flops at the floorplan | 3,933 um2 (four 256x64, four 128x64 SRAMs) | 155.52 x 97.2 um = 15,116 um2 (53.9%) | the same |
| `tile_sorter` | 7,938 um2 with scan flops at the floorplan | 120,933 um2 (eight slices) | 634.18 x 214.38 um = 135,955 um2 (spine of 74 rows, 52.8%) | 634.18 x 234.36 um = 148,626 um2 (spine of 148 rows, 28.7%) |

The top's spines of 74 and 96 rows did not route (top outline record), so the
top is built with 148 rows, and the 54% target and the outline's area goal
stay open.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, with the SRAM, clock-gate and synchroniser wrappers, and the shared window setting |
| `sim/` | simulation models of the kit's macros and clock gate |
| `tb/` | self-checking testbench of `tile_sorter` |
| `model/` | Python reference model and case generator; Murphi models of the ordering protocol and the append pipeline |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: common stages and each level's setup, floorplan, grid, pins, clock, routing and ECO files, and the hand-off views |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools, with their versions and which step each runs (see `tools/README.rst`) |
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
make tile_sorter-gds        # top with eight slice abstracts, to GDS (the H-tree drawn by script; CLOCK_WIRES=0 lets the router draw it)
make handoff                # GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode and corner, in build/handoff/LEVEL
make model                  # Murphi models (outside CI; needs rumur)
make ci                     # the checks that CI runs
make signoff                # every level to GDS, the sign-off runs and the project's own checks
make slice-budgets          # the slice's port budgets at its eight placements, flat
make ir-stand-in            # the top's grid drop with the slices' current spread over their pins
```

`build/` should be a link to a folder outside the checkout, so that every
run starts from committed files.

The test command is `bash .ci/run`.
