Slice size against the reorder window
=====================================

The reorder window is the block's size parameter, accepted from 32 to 96 open
patches, and the slice was planned at 24,000 cells. We synthesized the slice at
windows of 32, 64 and 96 to see how far the parameter moves its size. Each run
took the slice RTL as it stood at 07:19, with the default of ``REORDER_WINDOW``
changed in a scratch copy of ``bin_slice.v`` only, and the committed synthesis
script and functional SDC (four threads).

Result
------

================ ======== ========= ============ ================================
window           cells    registers area (um2)   registers in ``u_reorder_stage``
================ ======== ========= ============ ================================
32               28,107   11,215    9,060.3      5,596
64 (default)     29,363   11,765    9,315.2      6,146
96               30,768   12,315    9,579.8      6,696
================ ======== ========= ============ ================================

Each step of 32 patches adds 550 registers, 17 a patch (head and tail of eight
bits and a non-empty flag), and about 1,300 cells in all. The bin cache holds
5,125 registers and the rest of the reorder stage about 5,000 whatever the
window, mostly the per-slot tile, link and class flops of its 256 slots. Even
the smallest window leaves the slice 4,100 cells (17%) above the plan.

Synthesis estimated the clock met at every window (FLOW-040: 0 ps to spare at
32, 4 ps at 64), with ideal clocks before any repair.

Recommendation
--------------

Of the three, a window of 32 comes nearest to 24,000 cells, but it saves only
4% of the slice and halves the number of open patches at which the sorter
keeps full throughput. The gap to the plan lies in the per-slot state, not in
the window, so the window alone cannot bring a slice to 24,000 cells.

Throughput at 32 and 64
-----------------------

Once the RTL was set to a window of 32, we added the bench's open_patches run,
whose lanes would keep about 97 patches open: lane 0 walks patches of 128
beats while lanes 1 to 3 share 96 patches of 4 beats after each of them, all
spread over the slices as in the workload. We ran its case on the current RTL
and, in a scratch copy, on the RTL as it stood before the change (window 64),
with the same bench. The case is built for 32, so the copy's ID check failed
as it should, and the rate is all we took from it.

============== ===================== ======================= ======================
window         appends a cycle       measured over (cycles)  lanes held, lane cycles
============== ===================== ======================= ======================
32             5.060                 1,224                   1,934
64             5.992                 1,001                   756
============== ===================== ======================= ======================

The workload, whose patches are all of one length, bins 8.000 a cycle at both
windows. Halving the window therefore costs this kind of traffic about 16% of
its rate.

Not checked
-----------

Placement and timing after layout at windows 32 and 96, and the bench at a
window of 96.
