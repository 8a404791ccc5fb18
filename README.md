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

The routed top (run `tile_sorter-route-12`, made by `make
doc/images/tile_sorter_routed.png`): slices 0 to 3 north of the spine in R0, 4
to 7 south in MX, 656.6 x 233.3 um. The AXI port's wires fan out over slice 2
to the north edge and the APB port's over slice 5 to the south edge.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` and a record per run). The slice's come from its sign-off run
4 on the RTL of commit 727afee (its own RTL is unchanged since). The top's come
from its first routed layout, made by the flow of commit 32ba65d on the frozen
RTL with the H-tree nets renamed as commit 9a2c0be names them, and from the
top's sign-off runs 1 and 2 on it. Timing is at SS 0.63 V 100 C for setup and FF for hold, with
5% OCV, 10% on the SRAMs' typical-only views and 28 ps of setup uncertainty.
Figures that rest on the SRAMs' typical-only or abstract models are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps | setup +45.1 ps at SS, hold +8.3 ps at FF | slice sign-off run 4 |
| core clock, top | 943 ps | setup -15.7 ps at SS (4 of 33,739 endpoints), hold -3.5 ps at FF (2 endpoints) | top sign-off run 2 |
| core clock, flat | 943 ps | setup -42.0 ps at SS, hold -3.5 ps at FF; across the slice edges setup +145.4 ps, hold +36.7 ps | `scripts/flat_timing.tcl` on the sign-off exports |
| appends per cycle, workload | 8 (goal 7.92) | 8.000 | bench `test=workload` |
| appends per cycle, full screen | recorded | 3.721 | bench `test=full_screen` |
| cells, slice / top | 24,000 / 16,000 planned | 35,884 / 69,166 routed (29,355 / 38,277 synthesized, the top with its slices as cells) | slice sign-off run 4; `tile_sorter-route-12` |
| utilisation | 54% | slice 53.9% at the floorplan, 60.8% routed; top 41.4% routed over a spine of 144 rows | `scripts/check_targets.tcl` |
| channels | at most 12 um | 4.03 um | `scripts/check_targets.tcl` |
| IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.21% VDD, 0.30% VSS; top 3.30% VDD, 3.87% VSS (limit 2.5%) | slice sign-off run 4; top sign-off run 2 |
| SLVT share | at most 32% | slice 1.6%, top 12.2% | `scripts/check_targets.tcl` |
| hold buffers | under 10% of cell area | slice 3.0%, top 7.75% | `scripts/check_targets.tcl` |
| tap-to-tap skew | 20 ps | 21.8 ps SS, 16.8 ps FF | `scripts/clock_figures.tcl` |
| skew in the domain | 100 ps | 66.2 ps SS, 55.4 ps FF | `scripts/clock_figures.tcl` |
| insertion | at most 595 ps | 541.5 ps SS, 362.0 ps FF | `scripts/clock_figures.tcl` |
| retire pointer to slices | at most 3 cycles | 3 (RTL assertion, every bench run) | bench |
| back-to-back appends | tail in one cycle | RTL assertion holds in every bench run | bench |
| scan shift | every chain | slice 16 chains of 735 to 736 flops, top 17 chains of 87 to 6,903 flops, routed netlists | `scripts/scan_shift.py` |
| control outputs after reset | none unknown | slice 7, top 13 known | `scripts/reset_check.py` |
| protocol model check | no error | ordering 5.3 M states, append 1.2 M states, no error | `make model` |

## Status

Not signed off. The state at the commit that carries this README:

- Closed: specification, interface, review table, Murphi models (`make
  model`), the whole RTL and the testbench (eleven runs; design, bench,
  coverage and mutant checks pass), and the slice from RTL to GDS, signed off
  by the command (SIGNOFF PASS with 27 checks, run 4). Scan shift through every
  chain and the four-state reset check pass at both levels.
- Top: routed to GDS at full size, with 173 router markers left (152 shorts,
  nearly all where the AXI port's wires reach the north edge over slice 2),
  and run through the whole sign-off once (top sign-off run 1), which was
  stopped in DRC after 95 minutes; run 2 repeated the checks that a name
  clash in the clock script had stopped. Passed: size, design, bench,
  coverage, placement, grid, macros, corners, clocks, SDC, constraints,
  exceptions, parasitics, gate-level runs and power. Failed: slack (setup
  -15.7 ps, hold -3.5 ps), slew (33 pins), routing and LVS (the router's last
  markers at the AXI pins), structure, crossings, equivalence and rtl (on
  configuration entries now added, not yet run again), IR drop (3.30% and
  3.87% against 2.5%) and the levels check (the slice's sign-off predates the
  spine RTL changes). Not
  judged: DRC and the mutant check (the latter passes in the function run).
- Flat timing across both levels misses setup by 42 ps at SS and hold by
  3.5 ps at FF; the tap skew misses by 1.8 ps at SS.
- The 54% utilisation target is missed at both levels: the top's spine needs
  144 rows to route (41.4%), and the slice grows from 53.9% at the floorplan
  to 60.8% with its tree and hold buffers.
- The eleven bench runs take about 125 s in Verilator against an aim of 40 s,
  and CI takes about 35 minutes against an aim of 20, most of it the mutant
  check.
- Each miss stands in `signoff/pending` with its figure and cause. The next
  steps are in the run records of the top's routes and clock tree.

## RTL freeze

The RTL is frozen at commit 34f1531, the last commit that changed `rtl/`. Later RTL changes need a reason from a
report, a review or a failing test.

| level | standard cells | macros | outline at 54% | outline built |
|---|---|---|---|---|
| `bin_slice` | 6,320 um2 with scan flops at the floorplan, 7,066 um2 routed | 3,933 um2 (four 256x64, four 128x64 SRAMs) | 161.136 x 97.2 um = 15,662 um2 | the same |
| `tile_sorter` | 7,947 um2 with scan flops at the floorplan, 11,537 um2 routed | 125,299 um2 (eight slices) | 656.64 x 217.62 um = 142,898 um2 (spine of 86 rows) | 656.64 x 233.28 um = 153,181 um2 (spine of 144 rows) |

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
| `scripts/` | the project's own checks: floorplan and scan, scan shift, four-state reset, target figures, flat timing and clock figures |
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
make handoff                # GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level
make model                  # Murphi models (outside CI; needs rumur)
make ci                     # the checks that CI runs
make signoff                # every level to GDS, the sign-off runs and the project's own checks
```

`build/` should be a link to a folder outside the checkout, so that every
run starts from committed files.

The test command is `bash .ci/run`.
