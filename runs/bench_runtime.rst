Bench run time
==============

The bench's runs are repeated by the mutant and gate-level checks, so their
time counts many times over. The eleven runs took about 125 s against an aim of
40 s. The simulator's speed hardly depends on traffic, because the design is
evaluated in full every cycle (a profile of the credits run spends its time in
the design's own evaluation, not in the bench), so a run's cost is its cycle
count, at roughly 1,300 to 1,500 cycles a second on this machine.

Where the cycles go
-------------------

Each pass now prints the cycles at which it started, its lanes had delivered,
and the bench saw FLUSH_DONE and DRAIN_DONE. Two costs dominate:

* every drain walks all 2048 tiles, and the drain fetches tile records eight
  ahead through the link stages, so even a pass of empty bins takes about
  3,200 cycles to drain (flush_drain, pass 2: FLUSH_DONE at cycle 12,960,
  DRAIN_DONE at 16,143). Filled bins add their beats. With a drain in every
  pass, drains took about 76,500 of the 139,400 cycles of the twelve runs;
* every run spends about 930 cycles before its first pass starts (reset,
  300 cycles of clearing, the reset values and the settings, at about 30
  ``clk`` cycles an APB access).

Lines from the workload and flush_drain runs::

  pass 0: started at cycle 947
  window of 1001 cycles, 8008 appends, 1001 chunk writes
  pass 0: FLUSH_DONE seen at cycle 3796
  pass 0: DRAIN_DONE seen at cycle 14369

  pass 2: lanes delivered by cycle 12631
  pass 2: FLUSH_DONE seen at cycle 12960
  pass 2: DRAIN_DONE seen at cycle 16143

Cut
---

A drain is needed wherever a later pass must start, and where the drain
itself is under test. The chunk writes, checked at FLUSH_DONE, already hold
every entry of a pass against the model, including the partly filled chunks
that the flush spills. We therefore let the runs whose drains repeat what
another run drains end at FLUSH_DONE, as the credits run already did:

* full_window and apb_reset drained random-patch bins in 8-chunk rings at 10%
  drain back-pressure, the same kind of bins as the random run's first pass;
* the new open_patches run fills the workload's tiles with about as many
  entries, so it ends at FLUSH_DONE from the start.

No stimulus changed, and no check was removed from the bench.

Result
------

Cycles are those each run prints (``FIGURE cycles``), the same in every run of
the same bench. Seconds are the simulator's own wall time of each run, three
runs at a time, on a shared machine whose load varied between the two
columns, so they are a guide only. Before is the bench and RTL of commit
b8df9ff (window 64, eleven runs), built with the sign-off's options. After is
the sign-off's bench check on this branch (``signoff run
signoff/tile_sorter.toml --only design,bench -j 3``).

============ ============== ========== ============== ==========
run          cycles before  s before   cycles after   s after
============ ============== ========== ============== ==========
workload     14,573         13.6       14,573         9.5
full_screen  16,872         15.8       16,872         11.2
random       16,225         15.0       16,225         9.9
same_tile    7,931          7.2        7,931          4.9
full_window  11,257         9.8        6,119          3.7
edges        7,089          5.7        7,089          5.1
core_reset   14,509         11.3       14,509         9.7
apb_reset    9,059          6.8        4,276          3.0
axi_errors   8,662          6.3        8,651          5.4
flush_drain  17,195         12.6       17,195         10.9
credits      5,881          4.6        5,833          3.8
open_patches --             --         3,646          2.6
total        129,253        108.7      122,919        79.7
============ ============== ========== ============== ==========

The sign-off's note for the after column reads::

  PASS  bench        16 of 16 items passed, 214 s
          note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow

The eleven runs that both columns share fell by 10,000 cycles (8%), and the
twelve runs now take fewer cycles than the eleven did.

What is left
------------

The aim of 40 s is not met, and it can't be met without dropping checks. The
remaining drains (workload, full_screen, random twice, same_tile, edges,
core_reset, axi_errors and flush_drain three times) come to about 59,000
cycles, about as many as 40 s allows for all the runs together. Each of them
either precedes another pass or checks a drain that no other run makes: the
workload's long refill bursts, every tile filled, a 4 KB refill burst, a read
error, the second pass's ring settings, a drain after core resets, and the
drain of empty bins that FLUSH and DRAIN in one write start. The workload's
stimulus is also the power run's. The pending row ``bench_runtime`` stays with
the new figure.

Not checked
-----------

The before column was measured once, by the same scripted build as the
sign-off's, not by a sign-off run. In the four-state simulator every one of
the twelve runs ends with BENCH PASS and prints the same figures (8.000,
3.721 and 5.060). Its only errors are the known false reports of the RTL
assertion ``lane_room_is_ready``, so its exit code is 1.
