Intake at START near the wrap, and the least core reset
=======================================================

Two faults of release 1.1's RTL (commit a9320df) at its ports, each mended at
its cause in commit 93eba7e and caught by the bench from commit 227ad49.

START near the wrap
-------------------

The register block raises ``lanes_open`` and ``pointer_load`` on the same
edge, and the sequencer loads the retire pointer one edge later. The lanes
delayed the open state and the pointer by the same two registers, so for one
cycle the intake rule was open with the base and limit of the pointer before
START (0 after reset). A START from 65536 less the window up to 65535, with
beats of START + 32 and later on offer, let such a beat into its walk. The
open state now passes a third register in ``tess_bbox``, and
``taken_inside_rule`` looks three cycles back.

The ``edges`` run now builds two passes of its own, START at 65535 with
FLUSH_PATCH 0x2A and START at 65532, with lane 0 held back while lanes 1 to 3
each hold two beats beyond the window. On the RTL of 75a7569::

  tess1_ready high while two beats wait for the intake rule (last patches 31 34)
  lane 1 took patch 37 while patches 31 and 34 wait (oldest open 65535, FLUSH_PATCH 42)
  walk holds patch 31 outside the window at pointer 65535
  chunk 0 of tile 77 entry 0: written 0007402100020021, expected 3fff400100020001

The last line is from the START at 65532 (with ``+error_limit`` raised, since
the run stops at ten failures): patch 29 was written where patch 65533
belongs. On the mended RTL both passes complete with every bin in patch order.

Core reset of 4 cycles
----------------------

``rst_n`` passed the two-stage synchroniser, a root register and the spine
register, so the port registers cleared at the fifth edge after ``rst_n``
fell, one edge after a reset of the least length lets it rise. The root is
now the synchroniser's second stage, and the ports clear at the fourth edge.
``granted_slot_arrives_full``, which looked four cycles back across a reset,
now starts four cycles after one. The bench's old "4-cycle" reset was sampled
low at five edges, so it never showed the fault; core resets now move
``rst_n`` a quarter period after an edge.

The ``core_reset`` run now gives three resets of exactly 4 cycles, against a
refill read that waits for ARREADY, a drain beat that waits for
``drain_ready``, and a chunk write that waits for AWREADY while a lane has room
and offers a beat in the first cycle after the rise. The AXI memory is ready
from that cycle. On the RTL of 75a7569:

======================== ==================================================================
reset meets              failures
======================== ==================================================================
refill read              ``AXI valid high while the core is in reset or clearing``,
                         ``axi: valid high in the first cycle after reset (AW 0 W 0 AR 1)``,
                         ``axi: AR dropped or changed before ARREADY``
drain beat               ``drain_valid high while the core is in reset or clearing``,
                         ``drain beat dropped or changed before drain_ready``
chunk write, open lanes  ``tessN_ready 1001 while the core is in reset, clearing or idle``,
                         ``lane 0 took patch 4698 while the core is in reset ...``,
                         ``axi: valid high in the first cycle after reset (AW 1 W 0 AR 0)``
======================== ==================================================================

The new assertion ``valids_cleared_in_least_reset`` (``axi_master``) backs the
reason of the untimed path from ``rst_n`` to the three AXI valids. It was seen
to fail on the mended RTL with the root register put back (a copy with the
core reset's ``STAGES`` at 1), in the ``core_reset`` run in the simulator::

  ERROR: rtl/axi_master.v:330: a held AXI valid survives four clk edges of rst_n low

The restricted ``granted_slot_arrives_full`` still fails on its mutant of the
spill chain record (slice 1 loading one cycle late), at 918 ns of the
workload run in the simulator.

On the mended RTL all twelve bench runs pass in the sign-off's build and in the
simulator, ``edges`` and ``core_reset`` also with seeds 2 and 3, with the
figures unchanged (8.000, 3.721, 5.06). ``edges`` grows from 7,131 to 9,869
cycles and ``core_reset`` from 14,536 to 16,342.

Not checked: the window-96 configuration, which the bench does not build.
