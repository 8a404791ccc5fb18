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

The routed top of the release run (commit 8231298; made by
`make doc/images/tile_sorter_routed.png`): slices 0 to 3 north of the spine
in R0, 4 to 7 south in MX, 634.2 x 227.3 um.

**Release 1.2: the slice is signed off, and the top is SIGNOFF OPEN on its die area goal alone.**
Release 1.2 is the design of commit 8231298, built and judged by the clean
`make signoff` whose figures follow. The commits after it change only
documents and run records. Since release 1.1 (commit a9320df) four faults are
mended and laid out once more:

- A beat beyond the reorder window could enter its walk in the first cycle
  after a START near the patch wrap. The lanes' open state now takes a third
  register, so the intake rule opens only once it holds the loaded pointer.
- After a core reset of the least length (4 cycles) the AXI valids rose again
  with `rst_n`, and `tessN_ready` and `drain_valid` stayed high for a cycle.
  The core reset's root is now the synchroniser's second stage, so the port
  registers reset at the fourth `clk` edge.
- The reset exceptions and the reset crossing gave reasons that did not hold.
  They now name where `rst_n` goes, and the path from `rst_n` to the three AXI
  valids is a named false path backed by an assertion.
- The flow's extraction gave vias no resistance, so its hold repair and the
  hand-off read hold at FF 7 ps better than sign-off. Every routed stage now
  takes OpenROAD's extraction with the platform's via resistances, and the
  hand-off SPEF equals the sign-off's but for its date line.

The bench has new tests for the first two (the `edges` and `core_reset`
runs), each seen to fail on release 1.1's RTL (run record *Intake at START
near the wrap, and the least core reset*). The bump rows now sit 5 um south
of a grid from the die's corner, which brings the top's VSS drop under its
limit. Release 1.1 stays at commit a9320df and release 1.0 at commit 47ec8ad.
Since the top is not SIGNOFF PASS, `signoff run --release` was not run.

## Targets and results

Timing is at SS 0.63 V 100 C for setup and FF for hold, with 5% OCV, 10% on
the SRAMs' typical-only views and 28 ps of setup uncertainty. Figures that
rest on the SRAMs' typical-only or abstract models are estimates. The figures
come from the release run: `make signoff SIGNOFF_JOBS=12` from a clean clone
at commit 8231298 with an empty build folder, every level built from committed
files and the project's own checks run on the exports (2 hours 29 minutes),
and the hand-off read-back of a build of the same layouts (byte-identical
`final.def` at both levels). Every run is in `runs/` (`runs.csv`,
`signoff.csv` and a record per run).

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps | setup +46.1 ps at SS, hold +7.2 ps at FF | release run, slice sign-off |
| core clock, top | 943 ps | setup +26.9 ps at SS, hold +6.2 ps at FF | release run, top sign-off run 12 |
| core clock, flat | 943 ps | setup +26.1 ps at SS, +183.0 ps at FF; hold +23.3 ps at SS, +6.3 ps at FF | `scripts/flat_timing.tcl`, release run |
| slice port budgets | met at all eight placements | met at all eight (doc/slice_budgets.inc) | `make slice-budgets`, release run |
| slew | 320 ps | no pin over the limit at either level | both sign-offs |
| IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.36%; top VDD 2.18%, VSS 2.30% | release run, both sign-offs |
| appends per cycle, workload | 8 (goal 7.92) | 8.000 | bench `test=workload` |
| appends per cycle, full screen | recorded | 3.721 | bench `test=full_screen` |
| appends per cycle, about 97 patches open at once | recorded | 5.06 (lanes held at the window of 32) | bench `test=open_patches` |
| cells, slice / top | 24,000 / 16,000 planned | slice 28,099 synthesized, 33,994 placed; top 43,532 synthesized with its slices as cells, 65,745 placed | release run, both sign-offs |
| utilisation | 54% | slice 53.9% at the floorplan; top 40.0% (122-row spine, open) | `scripts/check_targets.tcl`; top outline record |
| SLVT share | at most 32% of cells | slice 0.1%, top 9.5% | `scripts/check_targets.tcl`, release run |
| hold buffers | under 10% of cell area | slice 2.93%, top 4.70% | `scripts/check_targets.tcl`, release run |
| channels between slices | at most 12 um | 4.03 um | `scripts/check_targets.tcl`, release run |
| die area goal | slice 15,117 um2, top 135,955 um2 | slice 15,117 um2; top 144,174 um2 (open; the chain's 54% outline is 138,352 um2) | release run, `goals` |
| DRC | no marker beyond a stock block's rules | none at either level on the windows read (top 295 of 1,472, slice 36 of 160) | release run, `drc` |
| power, workload at TT | recorded | slice 69.0 mW, top 568.3 mW | release run, both sign-offs |
| tap-to-tap skew, domain skew, insertion | 20 ps, 100 ps, 595 ps | 9.9 ps SS, 7.6 ps FF; 97.6 ps SS, 88.2 ps FF; 543.2 ps SS, 370.7 ps FF | `scripts/clock_figures.tcl`, release run |
| retire pointer to slices | at most 3 cycles | 3 (RTL assertion, every bench run) | bench |
| scan shift | every chain | slice 16 chains of 700 to 701 flops; top 17 chains of 87 to 6,821 flops through the slices | `scripts/scan_shift.py`, release run |
| control outputs after reset | none unknown | slice 7, top 13 known | `scripts/reset_check.py`, release run |
| ports quiet after a 4-cycle core reset | no valid or ready from the rise of `rst_n` to the end of clearing | none in any bench run; three 4-cycle resets in `core_reset` | bench, `valids_cleared_in_least_reset` |
| AXI master drain order | a read never overtakes a write | ordered read passes, overtaking read caught | `make axi-master-unit` |
| hand-off views read back | within a few ps of the sign-off | functional mode within 0.8 ps at every corner (hold at FF +6.2 ps in both); shift differs (see *Status*) | `scripts/handoff_readback.tcl` on the hand-off of the same layouts |
| protocol model check | no error | ordering 5.3 M states, append 1.7 M states, no error; the earlier rules fail as they should | `make model` |

## Status

- Closed: the START and short-reset faults, each mended at its cause with a bench test seen to fail before the mend; the reset exceptions' reasons and scope; the flow's extraction, which now equals the sign-off's, so the ECO stage repairs hold that sign-off sees and the hand-off reads back within 0.8 ps in the functional mode; the top's IR drop on both rails; slew at every pin; flat timing at SS and FF. The slice signs off (SIGNOFF PASS, 28 checks). The top passes 28 checks, among them slack, electrical, IR, DRC, LVS, equivalence, crossings, the bench, coverage and mutants. Scan shift, the reset check, clock figures, slice budgets, SLVT share, hold buffers and channels pass. The spill chain, its assertions and the append model stand as in release 1.1.
- Open, each with its figure in `signoff/pending`:
  - The top's 54% utilisation and its die area goal: three attempts at the 88-row outline of the chain's RTL missed setup at global route (best -211.5 ps, the crossbar's allocator loops), so the top is built at 122 rows, 144,174 um2 and 40.0% (top outline record). The locked goal is still release 1.0's 135,955 um2.
  - Bench run time, 125 to 128 s against an aim of 40 s; CI time, about 37 minutes in a dry run of `.ci/run` at commit 044d284 (the bench step 2,193 s) and 28 min 30 s at the last landing check, against an aim of 20 (CI time record).
- Known weaknesses: domain skew at SS is 97.6 ps against its limit of 100 ps. In shift mode the read-back differs from the sign-off (hold at FF +16.0 against +6.2 ps, setup at FF +4,726.1 against +4,683.7 ps), which has not been traced. The table of cuts does not size the spine (spine cuts record), and 122 rows are the only height tried that routes with setup met. The DRC deck reads 295 of the top's 1,472 windows. The bench does not build the window-96 configuration, so the START fault's test runs at window 32 alone. The bump rows' position under the GPU is an assumption of the integration notes (*Power*).

## RTL freeze

The RTL was frozen at commit c7a629f (reorder window 32), after the spill
chain replaced the eight spill links into the AXI master, and changed since
only by the repairs of release 1.2 (commit 93eba7e: one register a lane and
one fewer in the core reset pipeline). The slice's RTL is the same as at
release 1.0. The outlines on the slice's basis (the scan netlist's standard
cells at the floorplan over the area beside the macros):

| level | standard cells | macros | outline at 54% | outline built |
|---|---|---|---|---|
| `bin_slice` | 6,025 um2 with scan flops at the floorplan | 3,933 um2 (four 256x64, four 128x64 SRAMs) | 155.52 x 97.2 um = 15,116 um2 (53.9%) | the same |
| `tile_sorter` | 9,302 um2 with scan flops at the floorplan (7,938 um2 at release 1.0) | 120,933 um2 (eight slices) | 634.18 x 218.16 um = 138,352 um2 (spine of 88 rows, 53.4%) | see *Status* |

The chain's stations and the AXI master's seven-entry write buffer add 3,135
registers to the top (19,452 against 16,317 at release 1.0), so its 54%
outline grows from the 74 rows of release 1.0's RTL to 88. The die area goal
in the sign-off limits still holds release 1.0's 135,955 um2 (74 rows);
until it is set to the new outline, its row in `signoff/pending` gives both
figures.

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
