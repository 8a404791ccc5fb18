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

![Top level after placement: eight slices in two rows, the spine between them](doc/images/tile_sorter_placed.png)

The top after placement (the 5_placed stage of the flow): slices 0 to 3 north
of the spine in R0, 4 to 7 south in MX, 656.6 x 217.1 um with the first
84-row spine; the spine now has 110 rows (656.6 x 224.1 um).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` and a record per run). Timing is at SS 0.63 V 100 C for setup
and FF for hold, with 5% OCV, 10% on the SRAMs' typical-only views and 28 ps
of setup uncertainty.

| target | required | measured | run |
|---|---|---|---|
| core clock | 943 ps | slice: setup +45.1 ps, hold +8.3 ps (sign-off); top: placed WNS -3.8 ps, after global-route repair -258.9 ps setup, -6.8 ps hold | slice sign-off run 2; `tile_sorter-groute-5` |
| appends per cycle, workload | 8 (goal 7.92) | 8.000 | bench `test=workload`, sign-off bench check |
| appends per cycle, full screen | recorded | 3.598 (average over a short pass) | bench `test=full_screen` |
| cells, slice / top | 24,000 / 16,000 planned | 35,884 / 37,506 | slice sign-off run 2; top synthesis |
| utilisation | 54% | slice 57.0% placed; top 42% placed, 49% after global route (spine widened to route) | `bin_slice-rtl-1`; `tile_sorter-groute-5` |
| channels | at most 12 um | 4.03 um | top floorplan |
| IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.21% VDD, 0.30% VSS; top not run | slice sign-off run 2 |
| SLVT share | at most 32% | slice 0.5%, top 5.9% (placed) | `bin_slice-targets`; top placement run 6 |
| hold buffers | under 10% of cell area | slice 2.9% | slice sign-off run 2 |
| tap-to-tap skew | 20 ps | 1.4 ps SS on placement estimates; 16.3 ps on global routes | `tile_sorter_h_tree` run 3; `tile_sorter-groute-5` |
| skew in the domain | 100 ps | 33.8 ps SS on placement estimates; 115.5 ps on global routes | `tile_sorter_h_tree` run 3; `tile_sorter-groute-5` |
| insertion | at most 595 ps | 448 ps SS on placement estimates; 572 ps on global routes | `tile_sorter_h_tree` run 3; `tile_sorter-groute-5` |
| retire pointer to slices | at most 3 cycles | 3 (RTL assertion, every bench run) | bench |
| back-to-back appends | tail in one cycle | RTL assertion holds in every bench run | bench |
| protocol model check | no error | ordering 5.3 M states, append 1.2 M states, no error | `make model` |

## Status

Not signed off. The state at the commit that carries this README:

- Closed: specification, interface, review table, Murphi models (`make model`),
  the whole RTL, the testbench (ten runs pass in Verilator and four-state;
  the sign-off's design and bench checks pass), the slice from RTL to GDS
  (setup, hold, DRC, LVS, IR drop, equivalence, mutants and coverage pass in
  its sign-off), the top placed with the scripted H-tree.
- Open: the top's global route overflows at the centre, where the spill links
  meet the AXI master, and timing falls apart there; the top has no routed
  database, GDS or sign-off run yet, so flat timing and the flat clock figures
  are not measured. The mutant check of the top misses its bar (24 of 30
  caught, 26 needed). The ten bench runs take about 100 s against the 40 s aim.
- Each miss stands in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, with the SRAM, clock-gate and synchroniser wrappers |
| `sim/` | simulation models of the kit's macros and clock gate |
| `tb/` | self-checking testbench of `tile_sorter` |
| `model/` | Python reference model and case generator; Murphi models of the ordering protocol and the append pipeline |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: common stages and each level's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools, with their versions |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, four-state reset, target figures, flat timing |
| `signoff/` | sign-off configuration per level, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and a record of each run that decided something |

## Building

Tools needed: the synthesis, layout, equivalence and simulation tools named
in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff`
command, which is the project's sign-off.

```
make bin_slice-placed       # slice from RTL to a placed database
make tile_sorter-placed     # top with eight slice abstracts
make model                  # Murphi models (outside CI; needs rumur)
make ci                     # the checks that CI runs
make signoff                # every level to GDS and the sign-off runs
```

`build/` should be a link to a folder outside the checkout, so that every
run starts from committed files.

The test command is `bash .ci/run`.
