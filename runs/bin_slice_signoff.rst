Slice sign-off runs 4 and 5
===========================

Run 5 is the whole sign-off of ``bin_slice`` (``signoff run
signoff/bin_slice.toml -j 6 --record``) at commit e87c5a5, on the same slice
layout as run 4, after the spine RTL changes that the bench, coverage, mutant
and gate-level checks run through (the top's ``levels`` check needs a slice
run on the current RTL). It took 42 minutes. Its verdict and figures::

  SIGNOFF PASS bin_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

=============================== ============================================
check                           figure, run 5
=============================== ============================================
setup, func, SS                 +45.1 ps (scan_in[5] to reset/SI)
hold, func, FF                  +8.3 ps (u_bin_cache.row[170].meta[1] to row[214].meta[6]/SI)
output setup, func, SS          +60.5 ps (spill_data[39])
IR drop, VDD / VSS              0.206% / 0.296% (limit 0.5%)
power, workload at TT           69.1 mW
slew, worst                     262 ps at SS (limit 320)
routing                         0 opens, 0 shorts, 0 violations, no net above M5
mutants                         29 of 30 caught (control 19 of 20)
coverage                        344 of 344 lines, 157 of 157 branches
bench                           appends_per_cycle 8.000, full screen 3.721
=============================== ============================================

The RTL changes drew another set of mutants. Its two survivors, the tile
table's ``pipeline_idle`` and the bin cache's ``idle`` stuck at 1 (both feed
the flush walk's start and its wait), now fail the flush_drain run, whose new
last pass puts one entry on the last tile of slice 0's walk. That was shown by
injecting each into slice 0 by hand and running the bench in the simulator
(verification plan); the slice's sign-off has not run again since.

Run 4
-----

The whole sign-off of ``bin_slice`` (``signoff run signoff/bin_slice.toml -j 6
--record``) on the slice rebuilt from a clean build folder at the commit that
registers the retire pointer at the lanes. The slice's own RTL is unchanged
from run 3; the bench, coverage, mutant and gate-level checks run the whole
``tile_sorter`` with each slice in its place. The run took 44 minutes.

Verdict::

  SIGNOFF PASS bin_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

Excerpts of the report:

=============================== ============================================
check                           figure
=============================== ============================================
setup, func, SS                 +45.1 ps (scan_in[5] to reset/SI)
hold, func, FF                  +8.3 ps (u_bin_cache.row[170].meta[1] to row[214].meta[6]/SI)
output setup, func, SS          +60.5 ps (spill_data[39])
IR drop, VDD / VSS              0.206% / 0.296% (limit 0.5%)
power, workload at TT           69.1 mW
slew, worst                     262 ps at SS (limit 320)
routing                         0 opens, 0 shorts, 0 violations, no net above M5
DRC                             258 rules run, no class beyond a stock block's
mutants                         29 of 30 caught (control 18 of 20)
coverage                        344 of 344 lines, 157 of 157 branches
bench                           appends_per_cycle 8.000, full screen 3.718
=============================== ============================================

The run wrote the slice's figures to ``runs/signoff.csv``. The DRC deck ran on
36 of the die's 170 windows, which the command chooses. The SRAMs are black
boxes taken as their LEF pins in DRC and LVS, and their timing and power are
estimates from typical-only views.

Release 1.2 run
---------------

The clean ``make signoff`` at commit 8231298 (12 jobs) signed the slice off
again: SIGNOFF PASS, 28 checks, setup +46.1 ps at SS, hold +7.2 ps at FF,
69.0 mW. Its layout is the release 1.0 layout. Its timing views changed, since
the flow now extracts with OpenROAD and the platform's via resistances, and
the flow's extraction of the slice is byte-identical to the sign-off's
``parasitics/FF.spef`` but for the date line. The bench took 125 s.
