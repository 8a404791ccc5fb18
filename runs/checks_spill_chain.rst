Spill chain assertions
======================

The spill chain of commit f143eef takes one chunk a cycle from the west end of
the spine to the AXI master at its east end. The master grants one band a
cycle, the band returns its slice's credit at once and loads the chunk into
its column's station one cycle later for each column east of the west end,
so a chunk reaches the master four cycles after its grant leaves the master,
five after the grant decision. The RTL holds the chain to six new assertions:

=========================== ====================== ==========================================================
assertion                   placed in              holds that
=========================== ====================== ==========================================================
grant_finds_chunk           ``slice_link``         a band's load finds the buffer it sends from full
fill_finds_buffer_empty     ``slice_link``         a chunk from the slice starts in an empty buffer
granted_slot_empty          ``tile_sorter``, one   a band loads into an empty slot, and a column's two bands
                            per column             never load in the same cycle
granted_slot_arrives_full   ``tile_sorter``        a chunk reaches the end of the chain four cycles after
                                                   each grant, and in no other cycle
drain_read_after_writes     ``tile_sorter``        ARVALID is high only while the master is idle and every
                                                   station is empty
axi_valids_low_in_reset     ``tile_sorter``        AWVALID, WVALID and ARVALID are low in every cycle with
                                                   ``rst_n`` low
=========================== ====================== ==========================================================

How the bench treats an assertion
---------------------------------

The sign-off build of the bench compiles every concurrent assertion into the
model, because the simulator keeps assertions on unless told otherwise and
the build does not turn them off. The model that the sign-off bench run
built from f143eef holds all six above, one instance for each band and column. A failing
assertion prints an error line and stops the simulation at once, so the bench
prints neither BENCH PASS nor BENCH FAIL and the run exits with status 1. The
sign-off bench check fails a run on any such error line, whatever the bench
printed before it. The first mutant below, in the workload run (the copy's
path cut to ``rtl/``)::

  FIGURE appends_per_cycle 8.000
  [3287000] %Error: slice_link.v:315: Assertion failed in tile_sorter_tb.dut.u_slice_link3.grant_finds_chunk: 'assert' failed.
  %Error: rtl/slice_link.v:315: Verilog $stop
  Aborting...

Because the run stops at the first failure, a run shows one failing assertion
only. The checks arm once the spine reset has been high for four cycles and
are disabled while it is high, except axi_valids_low_in_reset, which is
disabled only before they arm.

Mutants
-------

We rebuilt the bench by hand with the sign-off command's own build and run
lines, on a copy of the RTL of f143eef with one mutation each, and ran the
test that should reach it. Where an assertion failed, a second run of the
same binary with assertions switched off at run time shows what the bench
alone finds. Where none failed, the bench column is that of the run itself.

========================= ============================================== ============ ========================== ===================================
assertion                 mutation                                       run          assertion                  bench
========================= ============================================== ============ ========================== ===================================
grant_finds_chunk         master does not count down band 3's grants     workload     fails at 3,287 ns in       fails at 3,291 ns, a chunk of tile
                          (``& (band != 3)`` on the decrement)                        ``u_slice_link3``          395 written with wrong data
granted_slot_arrives_full slice 1 loads two cycles after the grant, one  workload     fails at 933 ns            fails at 17,781 ns, FLUSH_DONE
                          too late (``COLUMN`` 2 for ``SLICE`` 1)                                                after 2546 of 2552 chunk writes
granted_slot_empty        master grants band 4 together with band 0      workload     fails at 939 ns in         fails at 947 ns, a chunk written
                          whenever band 4 holds a chunk                               ``g_chain_check[0]``       twice
fill_finds_buffer_empty   fill pointer never toggles                     workload     fails at 929 ns in         not run
                                                                                      ``u_slice_link1``
axi_valids_low_in_reset   ``axi_awvalid`` without ``& rst_n``            core_reset   fails at 3,350 ns          passes
drain_read_after_writes   ``idle`` without the outstanding term          flush_drain  never fails                4 errors, the first FLUSH_DONE
                                                                                                                 while 30 writes wait for their
                                                                                                                 response
drain_read_after_writes   FLUSH done without ``axi_idle``                flush_drain  never fails                5 errors, the first FLUSH_DONE
                                                                                                                 while 30 writes wait
drain_read_after_writes   DRAIN taken in FLUSHING                        flush_drain  never fails                stops at 10 errors by cycle 1062,
                                                                                                                 drain_valid outside DRAINING
drain_read_after_writes   DRAIN taken in FLUSHING, which then moves to   flush_drain  credits_home fails first,  not run
                          DRAINING                                                    at 987 ns
========================= ============================================== ============ ========================== ===================================

The RTL of f143eef, built the same way, passes all twelve runs with every
assertion compiled in and no assertion line in any log. The full_screen run
passes as well. Its PERF_APPENDS bit-0 failure belonged to the first form of
the chain, which delayed the grants in the master.

Five of the six assertions were seen to fail. Note that
axi_valids_low_in_reset is the only check of its rule, because the bench lets
the AXI valids move for a few cycles after ``rst_n`` falls. Without the
assertion the core_reset run passes with AWVALID ungated. A late load into the
chain is also found by the bench only at the end of the pass, 16.8 us after the
assertion.

drain_read_after_writes has not been seen to fail. Its consequent reads
``axi_idle``, the master's own summary of held and outstanding writes, so a
fault in ``idle`` hides from the assertion exactly as it hides from the FLUSH
rule that it is meant to back up. The bench finds that fault itself (FLUSH_DONE
while writes wait). Even with FLUSH done too early, no refill read met an open
write, because the bench writes DRAIN over APB only after it has seen
FLUSH_DONE, and by then the last responses are in. A drain started during the
flush ends the run on other checks first. Testing
``u_axi_master.held`` and ``u_axi_master.outstanding`` in the assertion
instead of ``idle`` would let it see the idle fault, but we have not tried
that change.

Where the bench reaches each antecedent
---------------------------------------

A scratch module bound into ``tile_sorter`` counted the cycles in which each
antecedent holds in the unmutated design. Every count is the fail action of
an assertion on the antecedent's negation, with the same clock and disable
condition, so it samples as the design's assertions do.

============= ============= =============== ========= ============ ==================
run           chunk loads,  loads, fewest   chunks    ARVALID      ``rst_n`` low
              fewest band   column          arriving  cycles       (valid register
                                                                   high)
============= ============= =============== ========= ============ ==================
workload      318           637             2552      5693         12 (0)
full_screen   512           1024            4096      10221        12 (0)
random        361           729             2986      4057         12 (0)
same_tile     29            68              473       473          12 (0)
full_window   133           270             1385      0            12 (0)
edges         49            104             478       482          12 (0)
core_reset    193           399             1698      1656         330 (6)
apb_reset     207           423             1724      0            12 (0)
axi_errors    115           242             1025      1799         12 (0)
flush_drain   111           225             980       1055         12 (0)
credits       357           714             2856      0            12 (0)
open_patches  261           523             2092      0            12 (0)
============= ============= =============== ========= ============ ==================

Every run loads chunks in all eight bands and four columns, so
grant_finds_chunk and granted_slot_empty are evaluated with their antecedent
in all twelve. Column 0 has no station to its west, so there only the
two-band half of granted_slot_empty can fail. granted_slot_arrives_full has no
antecedent and is checked in every enabled cycle. Arrivals equal grants in
every run but core_reset, where one grant's arrival fell into a reset (1698
of 1699). ARVALID is high in eight runs, never in full_window, apb_reset,
credits and open_patches, and in none of the 25,436 ARVALID cycles was a
write held or outstanding. ``rst_n`` is low with the checks armed for 12
cycles of power-up in every run, but an AXI valid register is high under it
in core_reset alone, so that is the one run that can find a missing gate.

Sign-off check
--------------

The sign-off bench check on a copy of the tree at f143eef with the first
mutant failed 12 of 12 runs. Eleven failed on the assertion line, and
full_window failed on the bench's own timeout, with no assertion line::

  FAIL  bench        0 of 12 items passed, 275 s
        fail run/test=workload: %Error: slice_link.v:315: Assertion failed in tile_sorter_tb.dut.u_slice_link3.grant_finds_chunk: 'assert' failed.; see ...
        fail run/test=full_window: BENCH FAIL [31274000] pass 0: event 00000001 not set after 30000 cycles, after: pass 0: lanes delivered by cycle 3092; see ...

Not run
-------

Each mutant ran on one test, in the two-state build of the sign-off bench.
The four-state simulator and gate-level runs were not tried, nor the change
to drain_read_after_writes suggested above. No mutant of
fill_finds_buffer_empty was run with assertions off.

After this record the assertion moved into the AXI master (commit 5fdf70e),
where it reads the write buffer's count, the response count and the held
AW and W valids themselves instead of ``axi_idle``; the chain's half stays in
the top as ``drain_read_after_chain``. With ``idle`` again stripped of its
outstanding term, flush_drain still gave no read that met an open write, so
no system run reaches it. A unit testbench of the master makes the read
overtake a held write, and there the assertion fails as it should (AXI
master unit record).
