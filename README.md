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

The routed top of the release run (commit a9320df; made by
`make doc/images/tile_sorter_routed.png`): slices 0 to 3 north of the spine
in R0, 4 to 7 south in MX, 634.2 x 227.3 um.

**Release 1.1, not signed off at the top.** Release 1.1 is the design of commit a9320df,
built and judged by the clean `make signoff` whose figures follow; the
commits after it change only documents and run records. Since release 1.0
(commit 47ec8ad, which still builds) the spill path is a chain of four
one-chunk stations along the spine instead of eight spill links into a
centre AXI master, the AXI master and the drain unit stand at the spine's
east end under the AXI pins over slice 3, the L2 bus runs over the north
slices with its stations in the north channels, and the top's spine shrinks
from 148 to 122 rows (148,626 to 144,174 um2). The slice is unchanged: its
views are byte-identical to release 1.0's, and it signs off again (SIGNOFF
PASS, 28 checks). The top ends SIGNOFF FAIL: 26 checks pass (slack, DRC on 295 of 1,472 windows, LVS, equivalence, routing, the bench, coverage and mutants among them), and it fails on the VSS drop (2.515% against 2.5%) and on slew at two pins (335.7 and 320.4 ps against 320), with the die area goal open; all three are in `signoff/pending` with their causes. Since not every level passes, `signoff run
--release` was not run.

## Targets and results

Timing is at SS 0.63 V 100 C for setup and FF for hold, with 5% OCV, 10% on
the SRAMs' typical-only views and 28 ps of setup uncertainty. Figures that
rest on the SRAMs' typical-only or abstract models are estimates. The figures
come from the release run: `make signoff SIGNOFF_JOBS=12` from a clean clone
at commit a9320df with an empty build folder, every level built from committed
files and the project's own checks run on the exports (2 hours 25 minutes), and the
hand-off read-back of the same layout. Every run is in `runs/` (`runs.csv`,
`signoff.csv` and a record per run).

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps | setup +46.1 ps at SS, hold +7.2 ps at FF | release run, slice sign-off |
| core clock, top | 943 ps | setup +18.1 ps at SS, hold +1.3 ps at FF | release run, top sign-off |
| core clock, flat | 943 ps | setup +16.0 ps at SS, +178.1 ps at FF; hold +23.3 ps at SS, -0.2 ps at FF (open) | `scripts/flat_timing.tcl`, release run |
| slice port budgets | met at all eight placements | table written for all eight placements (doc/slice_budgets.inc not regenerated this release) | `make slice-budgets`, release run |
| slew | 320 ps | worst 335.7 ps (two pins over, open) at SS | top sign-off, release run |
| IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.36%; top VDD within 2.5%, VSS 2.515% (open) | release run, both sign-offs |
| appends per cycle, workload | 8 (goal 7.92) | 8.000 | bench `test=workload` |
| appends per cycle, full screen | recorded | 3.721 | bench `test=full_screen` |
| appends per cycle, about 97 patches open at once | recorded | 5.06 (lanes held at the window of 32) | bench `test=open_patches` |
| cells, slice / top | 24,000 / 16,000 planned | slice 28,099 synthesized, 33,994 placed; top 43,566 synthesized with its slices as cells, 65,873 placed | release run, both sign-offs |
| utilisation | 54% | slice 53.9% at the floorplan; top 40.6% (122-row spine, open) | `scripts/check_targets.tcl`; top outline record |
| SLVT share | at most 32% of cells | slice 0.1%, top 9.4% | `scripts/check_targets.tcl`, release run |
| hold buffers | under 10% of cell area | slice 2.93%, top 4.87% | `scripts/check_targets.tcl`, release run |
| channels between slices | at most 12 um | 4.03 um | `scripts/check_targets.tcl`, release run |
| die area goal | slice 15,117 um2, top 135,955 um2 | slice 15,117 um2; top 144,174 um2 (open; the chain's 54% outline is 138,352 um2) | release run, `goals` |
| DRC | no marker beyond a stock block's rules | none at either level on the windows read (top 295 of 1,472, slice 36 of 160) | release run, `drc` |
| power, workload at TT | recorded | slice 69.0 mW, top 567.8 mW | release run, both sign-offs |
| tap-to-tap skew, domain skew, insertion | 20 ps, 100 ps, 595 ps | 10.3 ps SS, 7.9 ps FF; 75.9 ps SS, 70.4 ps FF; 523.0 ps SS, 354.0 ps FF | `scripts/clock_figures.tcl`, release run |
| retire pointer to slices | at most 3 cycles | 3 (RTL assertion, every bench run) | bench |
| scan shift | every chain | slice 16 chains of 700 to 701 flops; top 17 chains of 87 to 6,820 flops through the slices | `scripts/scan_shift.py`, release run |
| control outputs after reset | none unknown | slice 7, top 13 known | `scripts/reset_check.py`, release run |
| AXI master drain order | a read never overtakes a write | ordered read passes, overtaking read caught | `make axi-master-unit` |
| hand-off views read back | within a few ps of the sign-off | setup +22.7 ps at SS, hold +8.5 ps at FF | `scripts/handoff_readback.tcl` on the hand-off of the same layout |
| protocol model check | no error | ordering 5.3 M states, append 1.7 M states, no error; the earlier rules fail as they should | `make model` |

## Status

- Closed: the spill chain (specification *AXI master*, review cases 16 to 20 and F14 to F18), its RTL assertions, each seen to fail once on a mutated design or in the AXI master's unit testbench, the twelve bench runs with release 1.0's figures, coverage and mutants (survivors 15 and 93, outside the chain), the append model with the token rule (`make model`, 10 checks), equivalence, and the slice, whose views are byte-identical to release 1.0's and which signs off again (SIGNOFF PASS, 28 checks). The layout checks run in the layout tool on the stage databases. The L2 bus runs over the north slices by a layer plan script, which the floorplan check holds. The top routes with no marker at 122 rows; scan shift, the reset check, clock figures, SLVT share, hold buffers and channels pass.
- Open, each with its figure in `signoff/pending`:
  - The top's 54% utilisation and its die area goal: three attempts at the 88-row outline of the chain's RTL missed setup at global route (best -211.5 ps, the crossbar's allocator loops), so the top is built at 122 rows, 144,174 um2 and 40.6% (top outline record). The locked goal is still release 1.0's 135,955 um2.
  - The top's VSS drop, 2.515% against 2.5%, over slice 3.
  - Slew at two pins, 335.7 ps (the L2 input buffer of `l2_in[75]`, whose route detours) and 320.4 ps, against 320.
  - Flat hold at FF, -0.2 ps at one endpoint; the top's own hold at FF passes by only +1.3 ps.
  - Bench run time, about 100 s against an aim of 40 s; CI time, 25 min 38 s at its last landing check against an aim of 20 (CI time record).
- Known weaknesses: the table of cuts shows release 1.0's east-west overflow but not its edge overflow on M3 and M5, and it reads at or under 70% at both 88 and 122 rows, so it does not size the spine (spine cuts record); 122 rows are the only height tried that routes with setup met. The global-route setup repair was taken back whole in attempt 3 (design review F12). The DRC deck reads 295 of the top's 1,472 windows. The hand-off read-back (+22.7 ps setup SS, +8.5 ps hold FF) was made on the hand-off views of an identical build in the working checkout, not in the release clone. The integration notes' clock, power and tap tables still give release 1.0's figures.
- Release 1.0 stays at commit 47ec8ad and still builds.

## RTL freeze

The RTL is frozen again at commit c7a629f (reorder window 32), after the
spill chain replaced the eight spill links into the AXI master (commit
f143eef; the specification's *AXI master* section). The slice's RTL is the
same as at release 1.0. The outlines on the slice's basis (the scan netlist's
standard cells at the floorplan over the area beside the macros):

| level | standard cells | macros | outline at 54% | outline built |
|---|---|---|---|---|
| `bin_slice` | 6,025 um2 with scan flops at the floorplan | 3,933 um2 (four 256x64, four 128x64 SRAMs) | 155.52 x 97.2 um = 15,116 um2 (53.9%) | the same |
| `tile_sorter` | 9,300 um2 with scan flops at the floorplan (7,938 um2 at release 1.0) | 120,933 um2 (eight slices) | 634.18 x 218.16 um = 138,352 um2 (spine of 88 rows, 53.4%) | see *Status* |

The chain's stations and the AXI master's seven-entry write buffer add 3,135
registers to the top (19,452 against 16,317), so its 54% outline grows from
the 74 rows of release 1.0's RTL to 88. The die area goal in the sign-off
limits still holds release 1.0's 135,955 um2 (74 rows); until it is set to
the new outline, its row in `signoff/pending` gives both figures.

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
