Design review
=============

The plan was reviewed against the requirements before design work began, by
reading only. A second review of the plan added four cases (R1 to R4). Each
row gives the failing case, its severity, what the design does about it and
the test or run that covers it. Runs are the testbench's plusargs runs
(``test=NAME``), described in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Full-screen pass: every tile holds a partly filled row, so the pool is empty and a fourth entry waits for its own row to spill (about 0.3 appends a cycle a slice). Reading a whole row from single-port banks also costs an append cycle per spill.
     - high
     - A tile takes a row only when an entry arrives and it holds none. Entry 3 bypasses the banks while banks 0 to 2 are read, and the chunk goes to a two-deep spill buffer, so the row is freed at once. Waiting rows are read one bank a cycle in cycles the append leaves that bank alone.
     - ``test=full_screen``; append model
   * - 2
     - Eight appends a cycle fill two chunks a cycle and the 256-bit port writes one, so a sustained pass settles at four appends a cycle once the pool is used up.
     - high
     - None possible: the AXI width is a requirement. The pool absorbs bursts, and the specification states both rates.
     - ``test=workload`` (appends_per_cycle); ``test=full_screen`` (full_screen_appends_per_cycle)
   * - 3
     - Pointer jumps from 4 to 7 while patches 5 and 6 are held: a new entry of 7 passed straight on ahead of them. Held lists also kept slots busy, and sequence numbers modulo a window of 96 collide at wrap.
     - high
     - One append order. A patch's list is spliced onto a release list when the pointer reaches it, and its slot is freed at once. An entry passes straight on only with the release list empty. List slots follow a counter that steps with the pointer.
     - ordering model; ``test=full_window``; ``test=random`` (wrap)
   * - 4
     - Reserve credits leak: an entry granted as oldest in the cycle the pointer moves is filed as young by the slice, and the oldest patch can deadlock.
     - high
     - The crossbar marks each entry with the class it charged and the slice returns the credit to that class.
     - ordering model (credits per class); credit assertions in the crossbar
   * - 5
     - FLUSH at the last retirement spilled rows while the slice still appended released entries, losing one. Under steady traffic FLUSH never finished, and DRAIN could read records with entries still in the cache.
     - high
     - FLUSH names the pass's last patch, slices spill only when idle and report it through their link stages, DRAIN before FLUSH is done is refused.
     - ``test=flush_drain``
   * - 6
     - Core reset alone in mid-pass: the core's copies of settings reset while APB read back old values, and the pointer restarted at 0 while lanes offered patch 1003. An APB reset alone is the mirror case.
     - high
     - One copy of every setting, in the core domain, reached over the handshake. PSLVERR while the core is in reset or clearing. Lanes stay closed until START names the next patch.
     - ``test=core_reset``; ``test=apb_reset``
   * - 7
     - A patch with no triangle, or whose last triangle is off screen, never sends its last entry, so the pointer stops. Clamping an off-screen box gives entries in edge tiles.
     - medium
     - The lane emits a patch-end mark, alone when there is no tile. An off-screen box is detected before clamping.
     - ``test=edges``
   * - 8
     - One head entry per source and round-robin arbiters saturate each half of the crossbar at about 5.2 appends a cycle under random two-wide triangles.
     - medium
     - A two-entry queue per source and slice, matched by a separable allocator with oldest-patch priority.
     - ``test=random`` (records the rate); ``test=workload``
   * - 9
     - A held entry needs 80 bits in a 64-bit word.
     - medium
     - The register file keeps the 64-bit bin entry; tile, link and credit class sit in flip-flops beside it (see R1).
     - ``test=random``; ordering model
   * - 10
     - A gated bank whose enable is low during a synchronous reset never sees it, leaving stale list state.
     - medium
     - The reset is ORed into the enable of every gated bank that has a reset.
     - ``test=core_reset``; four-state check after reset
   * - 11
     - A ring of 3 chunks at 4,032 bytes crosses a 4 KB boundary in one refill burst.
     - low
     - Rings are a power of two of at most 128 chunks, BIN_BASE is 4 KB aligned, and a bin starts at chunk 0, so no burst crosses a page or wraps.
     - burst assertions in the bench and RTL
   * - 12
     - With four chunks a ring, the sixteenth entry spills the last chunk and FLUSH then spilled an empty row over chunk 0.
     - high
     - FLUSH spills only rows that hold entries. A bin at its ring's size drops further entries and counts them.
     - ``test=axi_errors`` (ring overflow)
   * - 13
     - The SRAMs draw about 2.5 W/mm2 in a slice; one feed point a bump reads 2.6% at the top before any logic.
     - high
     - Feed points under each 16 um bump pad on the M9 straps, 2.5% for the top and 0.5% inside a slice, register files in two pairs a bump pitch apart.
     - sign-off IR drop at both levels
   * - 14
     - Port registers up to 30 ps off the mean leave crossings 45 ps short of hold at FF; buffering 1,100 to 2,700 slice-to-top bits would pass 10% of cell area.
     - medium
     - Link registers clocked within 10 ps of their tap, negative minimum output delay in the slice budget, HB delay cells allowed, register-file write masks tied, 128-bit spill links.
     - hold-buffer share from the first routed pass
   * - 15
     - Chunk-wide spill links and 708 AXI pins meet on M7 over slices 1 and 2 at about 94% of the tracks.
     - medium
     - 128-bit spill links; the AXI master's registers spread along the north edge of slices 1 and 2.
     - top global-route congestion map
   * - R1
     - Held entries lost their patch number once their list was spliced and its slot reused: patch 5 and 7 held, pointer passes 5, 6 and 7 while appends stall.
     - high
     - The register file stores the whole 64-bit bin entry, patch number included; tile, link and credit class are kept in flip-flops.
     - ``test=full_window``; ordering model
   * - R2
     - FLUSH finished while chunks were still in a slice's waiting rows, spill buffer or spill link with AWREADY low, so DRAIN read old memory.
     - high
     - FLUSH_DONE also waits for each slice's waiting rows, spill buffer and link to empty, and counts a write from the moment its chunk leaves the slice until its response.
     - ``test=flush_drain`` (AWREADY held low)
   * - R3
     - FLUSH hung when a lane had already taken a patch of the next pass, and such a patch could land in the wrong pass's bins.
     - high
     - FLUSH_PATCH is a lane limit enforced at all times: the lanes take no patch beyond it, and software raises it as it submits patches. After a drain it stays at the last pass's end until raised.
     - ``test=flush_drain``
   * - R4
     - A patch's held entries were released when the pointer passed the patch, so a later entry of the same patch passed straight on ahead of them.
     - high
     - A patch's list is spliced when the pointer reaches it, and an entry arriving in that cycle follows the spliced list.
     - ordering model; ``test=full_window``; ``test=same_tile``

The first full pass (both levels routed and signed off once) was read
against the requirements and the plan in the same way. Its findings, F1 to
F8, and what the design does about each:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The reorder window stood at 64, though the size rule asks for the value in 32 to 96 that brings a slice nearest its 24,000 cells, and synthesis gave 28,107 cells at 32 against 29,363 at 64.
     - medium
     - The window is 32, set once in a header that both levels read. Lanes with more open patches are held at the window, at 5.06 appends a cycle.
     - slice reorder-window record; ``test=full_window``; ``test=open_patches``; slice sign-off run 6
   * - F2
     - The slice's outline counted the scan netlist's cells at the floorplan and the top's counted them as placed, 18% more: two bases for one 54% target.
     - medium
     - Both floorplans and the target script count the scan netlist's cells at the floorplan over the area beside the macros.
     - target script; top outline record
   * - F3
     - The top's M3 wires came within the M3 corner spacing (M3.S.6) of supply via pads that stood 17 nm outside the slices' spine-facing edges, which the clipped abstract does not show.
     - medium
     - A slice's rows start one row above its spine-facing edge, so no supply shape lies within 0.25 um of that edge on any slice.
     - top sign-off (drc)
   * - F4
     - The ECO stage rerouted nets and stopped, and one rerouted net came out at 322.4 ps against the 320 ps slew limit.
     - low
     - The ECO stage runs in passes, each on the last one's extraction, until a pass finds no pin over the limit.
     - ECO record; top sign-off (electrical)
   * - F5
     - The top's grid was not laid out for a hardened slice's current, which the sign-off feeds in at each slice's centre line: 3.30% and 3.87% against 2.5%.
     - high
     - A grid with strap pairs and full stacks on each slice row's centre line, M9 straps within their width limit and wider west-end spine straps; it routes with no marker once the drawn H-tree's tracks step past its stacks.
     - top static-drop record
   * - F6
     - The top's sign-off and the flat run counted the top's port budgets from different clock references, and flat hold at FF read -12.2 ps where the top passed.
     - medium
     - One reference, the top register nearest the mean arrival of the top's own registers, stated in the interface description and found by the flat run by the same rule.
     - flat timing record
   * - F7
     - The H-tree drawn at 0.16 um cost 10.5 ps of setup that nobody had traced.
     - low
     - Traced to the clock stage's setup repair taking another course on the rule's estimate; the stage prices a drawn tree by the double rule until it is drawn, and the drawn tree is the default.
     - H-tree record
   * - F8
     - The four-state simulator reported errors on ``lane_room_is_ready`` in every run.
     - low
     - The lane's walk position has no reset and the queue address is unknown until the first beat; the assertion judges only a known address.
     - ``test=same_tile``; top reset check

The first clean ``make signoff`` of the window-32 design found three DRC rules
at the top, F9 to F11. F12 came from the first layout after their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F9
     - Where an M7 trunk of the drawn H-tree ends on the spine's centre line, its end via's M6 pad was no larger than the V6 bar (V6.M6.EN.1).
     - low
     - The end via's M6 pad reaches 11 nm past both ends of the bar, and the clock wire stage keeps other metal clear of the larger pad.
     - top sign-off run 9 (drc)
   * - F10
     - The stacks under each slice row's 0.96 um centre-line M8 straps had ten rows of cuts and M6 pads 0.954 um tall, over M6's 0.64 um maximum (M6.W.2).
     - medium
     - The stacks to the slices' pins take at most six rows of cuts, which gives 0.554 um pads; the top's drop is judged again with them.
     - top sign-off run 9 (drc, ir)
   * - F11
     - Inside the slice, the vias of the M5 strap nearest the east SRAMs' pin edge had M4 pads 37 nm from the SRAMs' M4 pins (M4.S.2). The slice's own sign-off passed, because the windows its deck read missed that strap.
     - medium
     - Once the grid generator has run, the slice's grid script takes out every via whose M4 pad comes within 0.084 um of a macro's pin edge (110 vias, all at the east banks). Moving the banks instead changed the slice's timing views, and the top then missed setup by 102 ps.
     - top sign-off run 9 (drc); slice sign-off in the same run
   * - F12
     - A small change in the slice's timing views sent the top's global-route setup repair into a course that the layout tool took back whole, so the top's setup at route fell from +11.8 ps to -101.9 ps on the same RTL and flow.
     - medium
     - Not fixed in the flow. The slice's grid fix keeps its timing views unchanged, and the run records list the weakness. A new slice layout must be followed by a check of the top's global-route figures.
     - top sign-off record, run 9; runs table (routes 32 and 33)
   * - F13
     - The south edge's pins (APB, resets, interrupt and scan) stand over slice 5, where the slice leaves no rows. Repair buffers on the path from scan chain 0's last flop to ``scan_out[0]`` were legalised into the centre south channel, 73 um east of the pin, and the wire ran 455 um to a pin 310 um away. The flat run missed setup there by 4.6 ps at SS.
     - low
     - Each south port's buffer stands in the spine's bottom rows straight above its pin, as the AXI port's stand below theirs, and the wire between them is kept from later buffering.
     - flat timing record (south port buffers); top sign-off record, run 10

The plan's change to the spill path and the spine's wiring for release 1.1
was reviewed in the same way, by reading the requirements and the changed
plan. Its cases carry on the plan's numbering, and the assertions that cover
them are in the RTL (*Tile-bin sorter specification*, *AXI master*).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - At 54% a spine of 74 rows holds 8,111 um2 of cells, and the top already has 7,938 um2. The four one-chunk stations add about 1,116 scan flops with their selects (about 550 um2), and a write buffer deep enough for one grant a cycle over a grant-to-handshake loop of at least six cycles adds about 1,700 more, so 74 rows would read about 57%.
     - high
     - The spine's height is the 54% outline of the synthesised top with the chain in, not a fixed 74 rows. The RTL freeze states the new outline.
     - synthesis with the chain; target script; RTL freeze table
   * - 17
     - A table of vertical cuts counts only east-west tracks, while the 74-row layout overflowed mostly where the spine meets the slices' edges. With buses moved over the slice rows every vertical cut can read under 70% while the edges overflow. About 300 wires of the cut between columns 0 and 1 go over a slice row and drop twice, the L2 bus drops 576 wires at each station (at least 53 um of edge on M7 at 70%), about 700 AXI wires come down over slice 3, and the lanes and the L2 input need 984 west pins against 728 tracks on the spine's west edge.
     - high
     - The cut table also has horizontal cuts along both edges of the spine, column by column and under each unit, counting the slices' pins and the M7 tracks left after the grid's stacks, against the same 70%. It is first tried on the 74-row layout that overflowed and must show that overflow.
     - the specification's cut table tried on the 74-row layout; global route of each attempt
   * - 18
     - Slice 0 sends its last chunk in cycles 100 and 101 and raises ``flush_done`` in 102. With AWREADY low the chunk waits in band 0, and in cycles 103 and 104 every term of the FLUSH condition reads true before the band's count reaches the master. DRAIN is accepted, and its first read returns tile 0's bin without up to four entries.
     - medium
     - A band passes ``flush_done`` on as its flush token only while both chunk buffers are empty and no beat is on its way in, so the token follows the band's last chunk down the chain. FLUSH is done when all eight tokens are at the master, the write buffer is empty and no write awaits its response.
     - ``test=flush_drain`` (AWREADY held low); ``drain_read_after_writes``; ``drain_read_after_chain``; append model (token passed on at once)
   * - 19
     - With only bands 0 and 7 holding chunks at the end of a FLUSH and band 7's request seen a cycle late, level requests give the grants 7, 0, 7, 0. Band 7 is granted twice for its one chunk, and two slots reach the master empty while band 0 waits. A master that trusted the grant would write a chunk that does not exist.
     - low
     - A band sends one pulse for each full buffer, and the master counts them per band and grants only a band whose count is above zero.
     - ``grant_finds_chunk``; ``granted_slot_arrives_full``; ``test=flush_drain``; append model (level requests)
   * - 20
     - ``rst_n`` falls in cycle 0 and the master's synchronous reset acts in cycle 3 at the earliest, so ``axi_awvalid``, ``axi_wvalid`` and, during a drain, ``axi_arvalid`` stay high for three cycles while the interconnect, which is reset with the core domain, is already in reset.
     - low
     - The three valids are the master's valid registers ANDed with ``rst_n``, so they fall as ``rst_n`` is asserted. The registers are clear from the fourth edge (F20), so the gate never raises them and the path through it is not timed (F21).
     - ``test=core_reset`` with ``axi_valids_low_in_reset`` and ``valids_cleared_in_least_reset``

Reading release 1.0 against the requirements gave F14 to F18.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F14
     - The three outline attempts of release 1.0 at 74 and 96 rows did not address the cause that the first of them recorded, the spill links and AXI wires that meet at the AXI master in the spine's centre. The second attempt's L2 bus script was kept only in a copy of the flow and never committed.
     - medium
     - Every layout attempt carries every justified fix of the attempts before it, from committed files, and has a run record.
     - top outline record, release 1.1
   * - F15
     - Eight spill links of 149 wires converge on one unit, the AXI master at the spine's centre, where the AXI port's wires also come down. This is a fault of the architecture and not of the layout. No spine below about 100 rows gave a routable top.
     - high
     - The spill chain (*Tile-bin sorter specification*, *AXI master*). Each slice's chunk buffers stand in its link band, four one-chunk stations carry the chunks east, and the master stands at the east end under its pins over slice 3, so no spill wire is longer than a column.
     - ``granted_slot_empty``; ``granted_slot_arrives_full``; top outline record, release 1.1 (global route of each attempt)
   * - F16
     - Layout adds 59% to the top's cells, from 38,108 in the scan netlist (top outline record) to 60,602 placed in the release run. Placement repair alone added 9,059 buffers on 4,683 long nets in the first window-32 top. An outline that counts the scan netlist at 54% is therefore far fuller once placed.
     - medium
     - Each of the top's run records gives the cell count of the scan netlist and after layout.
     - top outline record, release 1.1
   * - F17
     - The global-route setup repair can take back every change it made (F12), and a run that ends at its starting slack looks in its final figures like one that found nothing to repair.
     - medium
     - Each of the top's run records gives the global-route figures before and after repair, and a take-back is diagnosed in the record.
     - top outline record, release 1.1
   * - F18
     - The project's own checks of the targets, the floorplan and the placement ran in OpenROAD on DEF files, although the layout tool serves that step.
     - low
     - The floorplan, placement and target checks read each stage's database in the layout tool. On the release build the slice's floorplan and placement checks and both levels' target checks gave the same verdicts and figures there as on the DEF files in OpenROAD, and the tool notes (*Tools*) record where the two tools' messages differ.
     - the tool notes (*Tools*); top outline record, release 1.1

Reading release 1.1 (commit a9320df) against the interface gave F19 to F22.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F19
     - In IDLE with FLUSH_PATCH 0x2A, lanes 1 to 3 offer patches 0x1F and on, lane 0's first beat comes late, and software writes START = 0xFFFF. In the first cycle with the lanes open, lane 1 moves patch 0x1F into its walk while the pointer is 0xFFFF, a distance of 32. The lanes' open state and their copy of the pointer took two registers each, but START loads the pointer one cycle after the lanes open, so the rule ran for one cycle on the pointer from before START. From START = 0xFFFC the early entry lands ahead of older patches in tile 77's bin.
     - high
     - The open state takes a third register at each lane, so the rule opens only once its base and limit hold the loaded pointer, and beats on offer wait in the lane registers until then.
     - ``test=edges`` (START at 65535 and 65532); ``walk_inside_window``; ``taken_inside_rule``
   * - F20
     - A core reset of exactly 4 cycles (``rst_n`` falls after edge 0 and rises after edge 4) ends before the port registers are reset at edge 5. Between edges 4 and 5 an AXI valid rises again with ``rst_n`` and is taken at edge 5, ``tessN_ready`` takes a beat that the reset then loses, and ``drain_valid`` still offers a beat of the lost pass. ``granted_slot_arrives_full`` fires after such a reset on a grant from before it.
     - high
     - The core reset's root is the synchroniser's second stage, so the spine register resets the port registers at the fourth edge. ``granted_slot_arrives_full`` starts four cycles after a reset.
     - ``test=core_reset`` (three 4-cycle resets against a waiting AR, drain beat, and AW with the lanes open); the bench's port check from the rise of ``rst_n``; ``valids_cleared_in_least_reset``
   * - F21
     - The reset ports' exception gave no hold check and one period "because each goes straight into its own synchroniser", and the reset crossing was waived as "synchronised in the clk domain", while ``rst_n`` also reaches three AXI outputs through a gate.
     - low
     - Each reason names where ``rst_n`` goes. The path to ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` is a named false path, since ``rst_n`` only lowers them, which the assertion of F20 backs.
     - ``valids_cleared_in_least_reset``; sign-off ``sdc``, ``exceptions`` and ``crossings``
   * - F22
     - The flow's extraction gave vias no resistance, so its routed top, its ECO's hold repair at FF and the hand-off SPEF read hold about 7 ps better than sign-off's extraction of the same layout (hand-off read-back +8.5 ps, sign-off +1.3 ps, flat -0.2 ps in release 1.1).
     - medium
     - Every routed stage, the ECO passes, the views and the hand-off read OpenROAD's extraction of the stage's DEF with the platform's via resistances, as sign-off extracts.
     - hand-off read-back against sign-off; flat timing

Figures from the runs that cover a finding so far:

- 13, IR drop: the routed slice drops 0.21% on VDD and 0.30% on VSS in its
  sign-off (run 5, limit 0.5%). The routed top reads 3.30% on VDD and 3.87% on
  VSS in its sign-off (run 4, limit 2.5%), at the slices themselves, because
  the sign-off feeds each slice's whole current in at the middle of its M5
  supply straps. The layout tool's analysis of the same top spreads that
  current over the slice's pins and reads 2.47% and 2.42% (record of the top's
  static drop).
- 14, hold buffers: 3.0% of cell area in the routed slice and 8.64% in the
  routed top after its ECO stage (limit 10%), by the project's target check.
- 15, congestion at the centre: the first global route of the top overflowed
  by 11,460 tracks, 78% of it where the spill links meet the AXI master. The
  main cause was the supply stacks from M8 to the slices' M5 straps, which cut
  every M6 track along the slices' spine-facing edges. With two cut rows per
  stack and a spine of 144 rows the global routes fit, and the last router
  markers sat where the AXI port's buffers crowded the channel between slices
  2 and 3. With those buffers in the spine below their pins the top routes
  with no marker and no overflow (route 14), at the cost of the 54%
  utilisation target (see the run records of the top's routes).
- R2 to R4 and 3: the Murphi models fail with the plan's rules and pass with
  the specification's (model checking section of the specification).
- 18 and 19: the append model fails with the token passed on at once (64,020
  states) and with level requests (96 states), and passes with the rules of
  the spill chain (1,697,875 states), in one run of the model script
  (*Tile-bin sorter specification*, *Model checking*).
