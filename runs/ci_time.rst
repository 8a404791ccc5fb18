CI time
=======

CI (``make ci``, run by ``.ci/run``) took 29 to 33 minutes against an aim of
20. It ran its seven steps one after another, and the function step
(``ci-bench``: the design description, bench, coverage and mutant checks in
one sign-off call at 8 cores) was most of it.

Step times
----------

We timed each step in our own build folder on the shared project machine,
with thread counts pinned to stay within four cores: the layout tools at 4
threads (``LAYOUT_THREADS``, ``SYNTH_THREADS``, ``EQUIV_THREADS``) and each
sign-off check at ``-j 3``. The RTL and bench are those of this branch
(window 32, twelve runs). CI's own counts, 8 threads and 8 cores, were not
run here.

================ =============================================== ===========
step             what it runs                                    seconds
================ =============================================== ===========
ci-lock          lock check, both levels                         4
ci-bench         design and bench check                          216
                 coverage check                                  327
                 mutant check                                    1,732
ci-slice-place   slice synthesis                                 12
                 floorplan, scan swap, global placement, checks  89
ci-slice-equiv   placed netlist against the RTL                  27
ci-floorplan     detailed placement, floorplan and scan check    32
ci-slice-early   early sign-off of the placed slice              182
ci-top-early     top synthesis and its early sign-off            142
================ =============================================== ===========

The function checks come to 2,275 s (38 minutes) at three cores, and the
layout steps to 484 s (8 minutes) at four threads. The mutant check is three
quarters of all of it. Its own log gives where its time went: a build of the
mutated bench (about 6 minutes), every run twice with no mutant on, then one
to twelve runs for each of the 50 mutants. Its runs went shortest first, so
the new open_patches run (3,646 cycles) caught 26 of the 48 mutants that were
caught or hung::

  PASS  mutants      2 of 2 items passed, 1727 s
          note: survivor 14 (all): rtl/apb_bridge.v:66: u_apb_bridge.acknowledge_sync stuck at 0 ...
          note: survivor 93 (control): rtl/reorder_stage.v:189: 's3_splice_list == s2_list' stuck at 0 ...

Changes
-------

The checks stay as they were. Only the order in which CI waits for them
changed:

* the three function checks each build their own simulation, and a single
  sign-off call ran them in turn. ``ci-bench`` now starts three sign-off
  calls side by side, each pinned by signoff's own ``-j``
  (``CI_BENCH_JOBS``, ``CI_COVERAGE_JOBS``, ``CI_MUTANT_JOBS``), and fails
  unless each verdict is PARTIAL, as before;
* the function checks need only the sources, so ``.ci/run`` starts
  ``ci-bench`` before the layout steps and collects its verdict after them.
  The layout tools keep their 8 threads, so their results stay as they were,
  and the function checks take 1, 1 and 5 cores, which with the layout's 8
  fill the machine's 15. Alone, ``make ci-bench`` takes 1, 1 and 6, the 8
  cores it had;
* the bench itself runs in fewer cycles (bench run-time record), which every
  mutant that survives or hangs repeats.

Result
------

We ran the new ``ci-bench`` once at 1, 1 and 2 cores, four in all, with
nothing else of ours on the machine (``CI_BENCH_JOBS=1 CI_COVERAGE_JOBS=1
CI_MUTANT_JOBS=2 make ci-bench``). All three verdicts were PARTIAL, with the
same two survivors::

  PASS  bench        16 of 16 items passed, 686 s
  PASS  coverage     3 of 3 items passed, 766 s
  PASS  mutants      2 of 2 items passed, 2407 s

================================== ==================== =============
function checks                    cores                wall time (s)
================================== ==================== =============
one call, in turn (before)         3                    2,275
three calls side by side (after)   1, 1 and 2           2,414
================================== ==================== =============

At these small counts the split gains nothing, because the mutant check,
which is most of the work, had two cores instead of three. What the split
removes is the wait of the mutant check behind the other two checks' builds,
about 7 minutes at CI's counts, and the mutant check keeps five of the seven
cores. From the step times above we estimate CI's critical path as follows.
The mutant check's runs took about 66 core-minutes (22 minutes at three
cores), and its preparation, build and runs with no mutant on about 7
minutes.

=================================== ========================= ===========================
CI step                             before (in turn, 8 cores) after (side by side)
=================================== ========================= ===========================
lock                                under 1 min               under 1 min
design, bench and coverage checks   about 7 min               beside the mutant check
mutant check                        about 15 min              about 20 min (5 cores)
layout steps (8 threads)            about 6 min               beside the function checks
total                               about 29 min              about 21 min
=================================== ========================= ===========================

The before column agrees with the 29 to 33 minutes that CI took.

What is left
------------

The aim of 20 minutes is not shown to be met: the whole of ``make ci`` at
CI's thread counts was not run here, because our runs on the shared machine
may take four cores at most. The lock step fails in our worktree, which has
no locked copies beside it to compare with (``N/A lock ... a run that judges
nothing fails``). CI's checkout has them. The new ``.ci/run`` was tried with
stand-in commands for ``make`` and ``signoff``, which showed that a failing
step on either side is counted and fails CI.

Landing checks
--------------

The CI run that checks each landing reports only its total time. The timed
run of commit 0c00dae took 23 min 11 s. Later landings took:

=========== ===========
commit      CI time
=========== ===========
db74573     30 min 21 s
e0187b3     25 min 38 s
=========== ===========

Neither total was broken down into steps, so the spread between them is not
explained here. The aim of 20 minutes is not met.
