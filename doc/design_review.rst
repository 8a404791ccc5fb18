Design review
=============

The plan was reviewed against the requirements before design work began, by
reading only. A second review of the plan added four cases (R1 to R4). Each
row gives the failing case, its severity, what the design does about it and
the test or run that covers it. Runs are the testbench's plusargs runs
(``test=NAME``), described in the verification plan.

======= ========================================================= ======== ============================================================ ==========================================
case    failing case                                              severity fix                                                          covered by
======= ========================================================= ======== ============================================================ ==========================================
1       Full-screen pass: every tile holds a partly filled row,   high     A tile takes a row only when an entry arrives and it holds   ``test=full_screen``; append model
        so the pool is empty and a fourth entry waits for its             none. Entry 3 bypasses the banks while banks 0 to 2 are
        own row to spill (about 0.3 appends a cycle a slice).             read, and the chunk goes to a two-deep spill buffer, so the
        Reading a whole row from single-port banks also costs             row is freed at once. Waiting rows are read one bank a
        an append cycle per spill.                                        cycle in cycles the append leaves that bank alone.
2       Eight appends a cycle fill two chunks a cycle and the     high     None possible: the AXI width is a requirement. The pool      ``test=workload`` (appends_per_cycle);
        256-bit port writes one, so a sustained pass settles at           absorbs bursts, and the specification states both rates.     ``test=full_screen``
        four appends a cycle once the pool is used up.                                                                                 (full_screen_appends_per_cycle)
3       Pointer jumps from 4 to 7 while patches 5 and 6 are held: high     One append order. A patch's list is spliced onto a release   ordering model; ``test=full_window``;
        a new entry of 7 passed straight on ahead of them. Held           list when the pointer reaches it, and its slot is freed at   ``test=random`` (wrap)
        lists also kept slots busy, and sequence numbers modulo           once. An entry passes straight on only with the release
        a window of 96 collide at wrap.                                   list empty. List slots follow a counter that steps with the
                                                                          pointer.
4       Reserve credits leak: an entry granted as oldest in the   high     The crossbar marks each entry with the class it charged and  ordering model (credits per class);
        cycle the pointer moves is filed as young by the slice,           the slice returns the credit to that class.                  credit assertions in the crossbar
        and the oldest patch can deadlock.
5       FLUSH at the last retirement spilled rows while the slice high     FLUSH names the pass's last patch, slices spill only when    ``test=flush_drain``
        still appended released entries, losing one. Under               idle and report it through their link stages, DRAIN before
        steady traffic FLUSH never finished, and DRAIN could read         FLUSH is done is refused.
        records with entries still in the cache.
6       Core reset alone in mid-pass: the core's copies of        high     One copy of every setting, in the core domain, reached over  ``test=core_reset``; ``test=apb_reset``
        settings reset while APB read back old values, and the            the handshake. PSLVERR while the core is in reset or
        pointer restarted at 0 while lanes offered patch 1003.            clearing. Lanes stay closed until START names the next
        An APB reset alone is the mirror case.                            patch.
7       A patch with no triangle, or whose last triangle is off   medium   The lane emits a patch-end mark, alone when there is no      ``test=edges``
        screen, never sends its last entry, so the pointer stops.         tile. An off-screen box is detected before clamping.
        Clamping an off-screen box gives entries in edge tiles.
8       One head entry per source and round-robin arbiters        medium   A two-entry queue per source and slice, matched by a         ``test=random`` (records the rate);
        saturate each half of the crossbar at about 5.2 appends           separable allocator with oldest-patch priority.              ``test=workload``
        a cycle under random two-wide triangles.
9       A held entry needs 80 bits in a 64-bit word.              medium   The register file keeps the 64-bit bin entry; tile, link     ``test=random``; ordering model
                                                                          and credit class sit in flip-flops beside it (see R1).
10      A gated bank whose enable is low during a synchronous     medium   The reset is ORed into the enable of every gated bank that   ``test=core_reset``; four-state check
        reset never sees it, leaving stale list state.                    has a reset.                                                 after reset
11      A ring of 3 chunks at 4,032 bytes crosses a 4 KB          low      Rings are a power of two of at most 128 chunks, BIN_BASE is  burst assertions in the bench and RTL
        boundary in one refill burst.                                     4 KB aligned, and a bin starts at chunk 0, so no burst
                                                                          crosses a page or wraps.
12      With four chunks a ring, the sixteenth entry spills the   high     FLUSH spills only rows that hold entries. A bin at its       ``test=axi_errors`` (ring overflow)
        last chunk and FLUSH then spilled an empty row over               ring's size drops further entries and counts them.
        chunk 0.
13      The SRAMs draw about 2.5 W/mm2 in a slice; one feed       high     Feed points under each 16 um bump pad on the M9 straps,      sign-off IR drop at both levels
        point a bump reads 2.6% at the top before any logic.              2.5% for the top and 0.5% inside a slice, register files
                                                                          in two pairs a bump pitch apart.
14      Port registers up to 30 ps off the mean leave crossings   medium   Link registers clocked within 10 ps of their tap, negative   hold-buffer share from the first routed
        45 ps short of hold at FF; buffering 1,100 to 2,700               minimum output delay in the slice budget, HB delay cells     pass
        slice-to-top bits would pass 10% of cell area.                    allowed, register-file write masks tied, 128-bit spill
                                                                          links.
15      Chunk-wide spill links and 708 AXI pins meet on M7 over   medium   128-bit spill links; the AXI master's registers spread       top global-route congestion map
        slices 1 and 2 at about 94% of the tracks.                        along the north edge of slices 1 and 2.
R1      Held entries lost their patch number once their list was  high     The register file stores the whole 64-bit bin entry, patch   ``test=full_window``; ordering model
        spliced and its slot reused: patch 5 and 7 held, pointer          number included; tile, link and credit class are kept in
        passes 5, 6 and 7 while appends stall.                            flip-flops.
R2      FLUSH finished while chunks were still in a slice's       high     FLUSH_DONE also waits for each slice's waiting rows, spill   ``test=flush_drain`` (AWREADY held low)
        waiting rows, spill buffer or spill link with AWREADY             buffer and link to empty, and counts a write from the
        low, so DRAIN read old memory.                                    moment its chunk leaves the slice until its response.
R3      FLUSH hung when a lane had already taken a patch of the   high     FLUSH_PATCH is a lane limit enforced at all times: the       ``test=flush_drain``
        next pass, and such a patch could land in the wrong               lanes take no patch beyond it, and software raises it as
        pass's bins.                                                      it submits patches. After a drain it stays at the last
                                                                          pass's end until raised.
R4      A patch's held entries were released when the pointer     high     A patch's list is spliced when the pointer reaches it, and   ordering model; ``test=full_window``;
        passed the patch, so a later entry of the same patch              an entry arriving in that cycle follows the spliced list.    ``test=same_tile``
        passed straight on ahead of them.
======= ========================================================= ======== ============================================================ ==========================================

Figures from runs that cover a finding (IR drop, hold-buffer share, congestion
at the centre) are added as those runs are made.
