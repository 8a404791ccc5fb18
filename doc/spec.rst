Tile-bin sorter specification
=============================

The tile-bin sorter sits in the tessellation front end of a mobile GPU. It
takes domain triangles from four tessellator lanes, works out which 32x32-pixel
tiles each triangle's bounding box touches, and appends one 64-bit bin entry
per tile to that tile's bin. Bins live in eight identical slices
(``bin_slice``), each owning 256 of the 2048 tiles. Each bin is kept in patch
submission order. Full 256-bit chunks of a bin are spilled to memory over a
256-bit AXI4 port, and at the end of a pass the render pass reads every bin
back over a 128-bit drain port. The design is built in ASAP7 at 1.06 GHz
(943 ps) as a top level (``tile_sorter``) with eight hardened instances of the
slice.

Ports, registers and every outcome that a testbench can observe are given in
the interface description (*Interface of the tile-bin sorter*). This document
explains how the design produces them.

Data flow
---------

A triangle beat enters on one of the four lanes (``tess_bbox``), which
computes the tile box and walks it row by row, two tiles a cycle. The tile
with even ``tx`` leaves on the lane's source 0 and the odd one on source 1,
so the eight sources each reach four slices (even ``tx`` goes to slices 0, 2,
4 and 6). The crossbar (``entry_xbar``) queues each entry by source and
destination slice and matches queues to slices once a cycle. An entry then
crosses the spine in two link registers and enters its slice.

In the slice, the reorder stage (``reorder_stage``) lets an entry of the
oldest open patch pass straight on and holds entries of younger patches until
the retire pointer reaches their patch. The append path (``tile_table`` and
``bin_cache``) then reads the tile's record, writes the entry into the tile's
open chunk row, and sends full chunks to the slice's link band in the spine.
The spill chain (``spill_station``) carries them east along the spine to the
AXI master (``axi_master``), which writes them to each tile's ring in memory.
The patch sequencer (``patch_sequencer``) retires patches in order and
broadcasts the retire pointer. At the end of a pass, FLUSH spills the partly
filled chunks and DRAIN (``bin_drain``) reads every bin back.

=============== ===== ================================================================================
unit            level job
=============== ===== ================================================================================
tess_bbox       top   one a lane: beat register, tile box, walk, window and pass limit, patch-end marks
entry_xbar      top   queues by source and slice, allocator, reorder credits, link register
patch_sequencer top   patch completion and the retire pointer
slice_link      top   one a slice: link registers, spill return stage, two chunk buffers, flush token
spill_station   top   one a column: one chunk of the spill chain and the flush tokens
axi_master      top   spill grants, write buffer, AXI writes, refill reads for the drain
bin_drain       top   record fetch, refill and the drain port
l2_station      top   one register stage of the L2 bus, two in the spine
sorter_regs     top   APB slave on ``pclk``, handshake into ``clk``, registers and the pass states
reset_sync      both  reset synchroniser and pipeline
reorder_stage   slice held entries, per-patch lists, release list
tile_table      slice tile records with same-tile forwarding
bin_cache       slice chunk rows, row pool, spill buffer and spill link
=============== ===== ================================================================================

Every register bank with an enable is clocked through ``clock_gate``, whose
test enable is ``scan_en``. SRAMs sit behind ``sram_1r1w_128x64`` and
``sram_1rw_256x64``, and synchronisers behind ``sync_cell``. Flip-flops have a
synchronous reset or none, because the kit's scan flip-flops have no
asynchronous reset. A gated bank that has a reset gets the reset ORed into its
clock gate's enable, so a reset in mid-traffic reaches it.

Sequence numbers
----------------

Patch numbers are 16 bits and wrap. All comparisons are taken relative to the
retire pointer ``R``: the distance of patch ``p`` is ``(p - R) mod 65536``.
At most ``REORDER_WINDOW`` patches are open, so every patch that a slice or
the crossbar sees has a distance below the window. The window is the block's
size parameter, accepted from 32 to 96, and is set to 32 once for both levels
in ``sorter_config.vh``. The throughput it costs is given under *Throughput*.

Top level
---------

Bounding box and walk
~~~~~~~~~~~~~~~~~~~~~

A coordinate in signed 14.4 fixed point gives its tile by an arithmetic shift
right by 9. The unit takes the minimum and maximum over the three vertices,
tests the box against the screen before clamping (a wholly off-screen box
gives no tile), clamps it, and walks rows from ``ty_min`` to ``ty_max``. In
each row it steps over column pairs from ``tx_min & ~1``. A beat occupies the
unit for rows times pairs cycles, and the next beat is taken as the last pair
of the current one leaves, so a one-tile beat costs one cycle.

After the last tile of an ``eop`` beat, or alone for an ``eop`` beat with no
tile, the unit emits a patch-end mark to the sequencer. The mark is offered
with the last pair and waits with it, so it reaches the sequencer on the same
edge as the patch's last entries reach the crossbar queues.

The lane register holds two beats, so ``tessN_ready`` comes straight from a
flip-flop, as the 425 ps input and output budgets require, and a beat can
still be taken every cycle. Only bits 17:9 of each coordinate are kept, since
those give the tile. The head beat enters the walk when the intake rule holds
and the walk is on its last pair. A beat that fails the rule waits in the lane
register. The pointer is registered again at each lane, because the sequencer
can stand 300 um away, so the rule is evaluated against the pointer of two
cycles before and a registered copy of FLUSH_PATCH. Within a pass that can hold
a beat back a few cycles but never lets one in early, because the pointer only
moves forward and software only raises FLUSH_PATCH. START and the end of a
drain load the pointer with a new value one cycle after the lanes open, so the
lanes' open state passes three registers before the rule opens, by which time
its base and limit hold the loaded pointer. Beats on offer at START wait in the
lane registers until then. An ``empty`` or off-screen beat without ``eop``
occupies the walk for one cycle.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

Each source has a queue of two entries for each of its four slices, 32 queues
in all, split into an even and an odd half of four lanes by four slices. Every
cycle a separable allocator picks, for each slice, one of the four queue heads
that aim at it and hold a credit. Heads of the oldest open patch win, and
round robin, starting from the lane after the one granted last, decides among
the rest. The walk stalls only when a queue for one of its current pair is
full, so a blocked slice stalls only the lanes that have an entry for it at
that moment. A full queue takes no entry, even in a cycle in which it sends
one, so the walk's ready does not depend on the allocator. Each lane keeps the
fill of its own eight queues, counting its pushes at once and the crossbar's
grants a cycle late through a register at the lane, so its ready comes from
lane registers and equals the crossbar's "queue not full" in every cycle; the
walk does not wait on a round trip over the spine.

Each queue keeps a registered flag saying that its head belongs to the patch
at the pointer. It compares the head with the previous cycle's pointer, which
is enough because a patch with an entry in a queue cannot retire, so a head
counts as oldest one cycle after the pointer reaches its patch. Heads are
compared on the patch's low seven bits, which is exact for a window of at most
96.

Each slice has 256 reorder slots. The crossbar counts credits for each slice in
two classes: 16 reserve credits that only an entry of the patch at the retire
pointer may charge, and 240 ordinary credits for all the others. An entry
charges the reserve when its patch is the oldest and a reserve credit is left,
and an ordinary credit otherwise. The entry carries the class it charged, and
the slice returns each credit to that class when the entry leaves its reorder
stage. The oldest patch can therefore always progress, and the classes stay
balanced however the pointer moves while entries are in flight.

The crossbar output is the first link register. A second register for each
slice stands in the spine beside it, and the slice registers its inputs again.
The retire pointer, ``flush_req``, the record requests and the setting pass
through the same stages, so a slice sees the pointer three cycles after the
sequencer, together with exactly the entries sent before it. Returning links
(credits, spill beats, record responses, status) have a slice output register
and two spine registers.

Patch sequencer
~~~~~~~~~~~~~~~

Each lane keeps a queue of four patch-end marks, and while it is full the
walk holds its last pair. The oldest mark of a lane is complete once no queue
of that lane's two sources holds an entry of its patch at its head. Entries of
one lane leave every queue in patch order, so that means all of them have
entered a link. Completion sets a bit in a 128-entry table indexed by the
patch's low seven bits, one cycle after the mark leaves its queue. The pointer
moves past the patch at its position when that bit is set, one patch a cycle,
and clears the bit. The sequencer registers the queue heads on their way from
the crossbar and tests a mark against them only from the second cycle after
the mark was written, so the heads it reads were taken with all of the patch's
entries in the queues. The pointer therefore passes a patch no sooner than
five cycles after the patch's last grant, and a slice sees the patch's last
entry at least five cycles before that pointer value.

Registers and passes
~~~~~~~~~~~~~~~~~~~~

``sorter_regs`` holds every setting once, in the ``clk`` domain. The APB side
on ``pclk`` raises a request level with the address and data held, the
``clk`` side performs the access once it sees the request through a
synchroniser, and raises an acknowledge that returns through another one.
The ``pclk`` side ends the APB access, drops the request, and starts no new
one until it sees the acknowledge low. An APB reset only drops the request,
and the ``clk`` side then finishes its half of the handshake on its own. A
copy of the raw core reset and of the core's clearing flag, each through a
synchroniser, lets the ``pclk`` side end an access with PSLVERR while the core
cannot serve it.

An access is taken in its access phase. The ``clk`` side performs it in the
cycle it sees the request rise, and answers with PSLVERR while it is clearing.
Clearing ends once every slice's ``slice_ready`` has come back through its
return stages. A COMMAND write that ends with PSLVERR, such as FLUSH outside OPEN,
has no effect at all, DRAIN and PERF_SNAPSHOT included. An event that the
hardware sets in the cycle software clears it stays set. The pointer has
passed FLUSH_PATCH when ``(FLUSH_PATCH + 1 - R) mod 65536`` is 0 or at least
32768; that test is registered, so ``flush_req`` rises one cycle later, and it
falls on entering FLUSHED. A pass holds data from the cycle a lane moves a
beat into its walk, and a setting written in that same cycle is still
accepted. PERF_CYCLES and PERF_APPENDS wrap at 2^32, DROP_COUNT saturates, and
appends are counted after the return link stages.

The pass states and the rules for each register are in the interface
description. FLUSH_DONE waits for the pointer to pass FLUSH_PATCH and for the
AXI master's flush tokens and idle output, as *AXI master* below describes.

AXI master
~~~~~~~~~~

Spilled chunks reach the AXI master at the east end of the spine over the
spill chain, which is one chunk wide at every point of the spine. A chunk
leaves its slice as two 128-bit beats, the second with ``spill_last``, and
the slice holds two spill credits.

In the link band beside slice ``s`` (``slice_link``), the beats pass the one
spill return stage and fill one of the band's two chunk buffers. With the
first beat the buffer also stores the chunk's place in memory as an 18-bit
chunk offset from BIN_BASE, ``({global tile} << TILE_CHUNKS_LOG2) | chunk``,
with the global tile ``{local[7:4], slice[2], local[3:0], slice[1:0]}``.
Forming it here keeps the shift off the address path. For example, chunk 2 of
local tile 0x13 in slice 5 belongs to global tile 205 (``tx`` 13, ``ty`` 3),
and with TILE_CHUNKS_LOG2 = 3 its offset is 205 * 8 + 2 = 1642. Once the
second beat has filled a buffer, the band sends the master one registered
pulse on ``spill_ready``. The buffers empty in the order they filled.

The master keeps a 2-bit count of announced chunks for each of the eight
bands, adding one for each pulse and taking one off for each grant. In each
cycle outside clearing it grants at most one band, in round-robin order from
the band after the one granted last, among the bands whose count is above
zero, and only while its write buffer has an entry that no earlier grant
holds. Because a band is granted only for a chunk that it has announced, a
grant never reaches an empty band, as it could with a level request that the
master sees a cycle late. The master registers its grant and sends it to the
band in the next cycle. Bands ``c`` and ``c + 4`` share column ``c``, and a
band in column ``c`` holds the grant for ``c`` more cycles in flops of its own
before it loads its chunk, so every granted chunk reaches the end of the chain
exactly five cycles after the grant decision in cycle ``t``:

====== ====================== ============================= ==================
column band loads its chunk   chunk in the column's station chunk in station 3
====== ====================== ============================= ==================
0      end of t + 1           t + 2                         t + 5
1      end of t + 2           t + 3                         t + 5
2      end of t + 3           t + 4                         t + 5
3      end of t + 4           t + 5                         t + 5
====== ====================== ============================= ==================

The load takes the band's older full buffer into the column's station and
empties it. The slice gets its spill credit back at once, through the link's
``spill_credit`` register in the cycle after the grant reaches the band, and
so ahead of the load in columns 1 to 3. That is safe because the slice's next
chunk needs at least five cycles from the credit to reach a buffer, while the
load waits three cycles at most.

A station (``spill_station``) stands in the spine between its column's north
and south bands. In every cycle it takes either the chunk of the station to
its west or the chunk of the band granted for this slot, and hands it one
column east. It carries the 256 data bits, the offset, the four keep bits and
a valid bit. Each grant decision owns the slot that reaches station 3 five
cycles later, so a granted band always finds its slot empty and no slot is
lost while chunks wait.

Every chunk that leaves station 3 is written into the master's write buffer of
seven entries (``DEPTH``). The AW and W registers load the oldest entry when
both are free or are being taken in this cycle, the core is not clearing, and
fewer than 32 writes await their response. The entry is then free for a new
grant. From a decision in cycle ``t`` the chunk is in the buffer at the end of
``t + 5`` and in the AW and W registers at the end of ``t + 6`` at the
earliest, and its entry can be granted again in ``t + 7``. Seven entries
therefore sustain one grant a cycle while the AXI port is always ready, and
AXI back-pressure stops the grants, never the chain. We left out a bypass from
the chain to the AW and W registers. It would save one entry, but it would put
AWREADY and WREADY on the entries' enables, and the top's worst path already
runs from WREADY to the output registers' clock-gate enable.

The write address is ``BIN_BASE + offset * 32``. Because BIN_BASE is 4 KB
aligned, only the offset's bits 17:7 are added to BIN_BASE's page number in
front of the AW register, and bits 6:0 become address bits 11:5. Writes are
single beats with AW and W offered together and ID 0, and at most 32 may wait
for their response. A write counts as outstanding from the cycle its chunk
enters the AW and W registers until its response is registered. Chunks of
different slices reach memory in grant order, and chunks of one slice in the
order that the slice sent them, since a band's grants all have the same delay
and the write buffer is a queue. No slice waits behind more than seven others.

A slice's ``flush_done`` passes the link's two return stages. The band passes
it on as its flush token only while both chunk buffers are empty, no chunk is
half filled and no beat is in the return stage, so the token leaves the band
at least one cycle behind the band's last chunk. Each station carries an 8-bit
token vector along with its chunk. It passes on the bits of the bands to its
west and puts in those of its own column's two bands. The master registers the
vector of station 3 as ``flush_tokens``, which take the place of the slices'
``flush_done`` bits at the register block. FLUSH is done when the pointer has
passed FLUSH_PATCH, all eight tokens have arrived, the write buffer is empty
and no write awaits its response. A chunk still in the chain needs no term of
its own, because its band's token travels behind it.

The interconnect is reset with our core domain, but the master's synchronous
reset acts only at the fourth ``clk`` edge after ``rst_n`` falls.
``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are therefore the master's
valid registers ANDed with ``rst_n``, so they fall as soon as ``rst_n`` is
asserted. The gate never raises them, because those registers are clear from
the fourth edge on, before a reset of the least length (4 cycles) lets
``rst_n`` rise. The path from ``rst_n`` to the three outputs is therefore not
timed, and the assertion ``valids_cleared_in_least_reset`` checks the
premise. ``axi_bready`` and ``axi_rready`` are low in reset
and while clearing. Read data passes through one holding register. Refill
reads for the drain are one burst a tile, in tile order, with ID 0, so their
data returns in order.

The registers of the spill path:

=============== ========================= ======================================================
register        size                      holds
=============== ========================= ======================================================
chunk buffers   2 a band, 278 bits each   data, offset and keep of a chunk, in ``slice_link``
station         4, 287 bits each          data, offset, keep, valid and the token vector
ready counts    2 bits a band             chunks announced and not yet granted
round robin     3 bits                    the band after the one granted last
space           4 bits                    write buffer entries that no grant holds
grant           8 flops                   the master's registered grant, one bit a band
load delay      ``c`` flops a band        in each band of column ``c``, 12 in all
write buffer    7 entries of 278 bits     data, offset and keep of a chunk
outstanding     6 bits                    writes waiting for their response, at most 32
flush tokens    8 bits                    the token vector of station 3
=============== ========================= ======================================================

The RTL checks the spill path with these assertions:

============================= =============== ==============================================================
assertion                     module          rule
============================= =============== ==============================================================
grant_finds_chunk             ``slice_link``  a band loads only when its older buffer is full
fill_finds_buffer_empty       ``slice_link``  the first beat of a chunk finds its buffer empty, although the
                                              credit went back before the load
granted_slot_empty            ``tile_sorter`` a band loads only into an empty slot, and the two bands of a
                                              column never load in one cycle
granted_slot_arrives_full     ``tile_sorter`` station 3 holds a chunk exactly four cycles after a grant has
                                              reached the bands, and at no other time, from the fourth
                                              cycle after a reset
drain_read_after_writes       ``axi_master``  no AXI read is offered while a chunk is in the write buffer or
                                              the AW and W registers, or a write awaits its response
drain_read_after_chain        ``tile_sorter`` no AXI read is offered while a chunk is in the chain
axi_valids_low_in_reset       ``tile_sorter`` the three AXI valids are low while ``rst_n`` is low
valids_cleared_in_least_reset ``axi_master``  the held AXI valids are clear after four ``clk`` edges with
                                              ``rst_n`` low
============================= =============== ==============================================================

Drain
~~~~~

In DRAINING, ``bin_drain`` requests the records of tiles 0 to 2047 from their
slices, up to eight ahead of the tile being sent, reading and clearing each.
For a tile with ``n`` entries it issues one read of ``ceil(n / 4)`` chunks and
splits each 256-bit beat into two drain beats. An empty tile sends one beat
with ``drain_keep`` 0. Entry positions that ``drain_keep`` does not mark are
sent as zero. When the last beat has been taken, DRAIN_DONE is set, the state
returns to OPEN and the pointer is loaded with FLUSH_PATCH + 1 through the
sequencer's start input.

Slice
-----

Reorder stage
~~~~~~~~~~~~~

Held entries are kept in linked lists. A slot holds the bin entry itself in
the two 128x64 register files (slot ``s`` in file ``s[0]`` at word
``s[7:1]``), with the entry's credit class in the reserved bit 62, and its
local tile and list link in flip-flops beside them. Keeping the whole entry in
the register file keeps the patch number with it, which a released entry
needs after its patch's slot has been reused. Bits 63:62 of every entry leave
the slice as zero. Free slots are a bitmap whose lowest member is staged in a
register, so a slot is ready in every cycle.

There is one per-patch list for each open patch, with head, tail and a
non-empty flag. The lists are indexed by a counter that steps with the retire
pointer, not by the sequence number modulo the window.

1. When the pointer reaches patch ``P`` (that is, ``R`` becomes ``P``), the
   list of ``P`` is spliced onto the tail of the release list with one link
   write, and its slot is freed.
2. An arriving entry of patch ``P == R`` passes straight on when the release
   list is empty and the append path takes it. Otherwise it joins the tail of
   the release list. The release list counts as empty only after this cycle's
   splice, and an entry being popped from it counts as still on it until it
   has left the stage, so a straight entry never overtakes a released one.
3. An entry of a younger patch joins the tail of its patch's list.
4. The release list gives one entry a cycle to the append path, ahead of any
   arriving entry.

An entry that arrives in the cycle in which the pointer reaches its patch is
taken after the splice, so it follows the held entries of its patch. Each
entry that leaves the stage, straight or from the release list, returns its
credit.

The stage has five pipeline steps: distance to the pointer, list index, list
reads, list update and leaving. The update takes, in this order, one
release-list pop, the splice of the patch the pointer has reached, and the
arriving entry. List reads forward the update of the same cycle. Leaving
entries enter a four-entry queue, and the stage sends only while the queue
has room, so a stalled append holds entries in the store, whose slots the
credits cover. The pointer moves by at most one patch a cycle at the slice,
except at START after a reset, when every list is empty.

Append path
~~~~~~~~~~~

A tile record is 64 bits in the two 128x64 register files of ``tile_table``
(tile ``t`` in file ``t[0]`` at word ``t[7:1]``):

========== ======= ====================================================
bits       field   meaning
========== ======= ====================================================
9:0        count   entries in the bin
17:10      row     bin-cache row of the open chunk
18         open    the tile holds a row
others     --      zero
========== ======= ====================================================

The chunk index of the entry being appended is ``count[9:2]`` and its place in
the chunk is ``count[1:0]``. The record is read in one cycle and updated and
written back in the next. When the next append is for the same tile it takes
the updated record from the pipeline, not from the register file, so
back-to-back appends to one tile see each other's count and row.

``bin_cache`` holds 256 rows of four 64-bit banks (``sram_1rw_256x64``),
entry ``k`` of a chunk in bank ``k``. A tile takes a free row only when an
entry arrives and it holds none. Entries 0 to 2 are written to their banks.
Entry 3 is not written: in that cycle banks 0 to 2 of the row are read, the
chunk goes to the two-deep spill buffer with entry 3 from the pipeline, and
the row is freed at once. Only when the spill buffer is full is entry 3
written to bank 3, and the full row then waits in the pool. A waiting row is
read in cycles when the append writes another bank or none, taking every bank
that the append leaves free, and goes to the spill buffer once all four banks
are read. Waiting rows are kept in a bitmap with their tile and chunk in
flip-flops, and are read lowest row first, so chunks may reach the spill link
in any order; every chunk carries its own address. An append stalls only when
its tile needs a row and none is free. A chunk leaves the spill buffer as two
128-bit beats when the slice holds a spill credit. Both beats carry the tile,
chunk and keep bits.

The append path has four steps. A1 reads the tile record. A2 updates it,
writes it back and sends the command to the bin cache, forwarding both the
record written in this cycle and the one written in the cycle of the read.
A3 drives the banks and A4 takes their data into the spill buffer. The flush
walk and record requests use the same steps.

A bin at its ring's size (``4 * TILE_CHUNKS`` entries) drops further entries
and pulses ``drop_pulse``.

Flush and records
~~~~~~~~~~~~~~~~~

When ``flush_req`` is high and the reorder stage, the append path, the waiting
rows and the spill buffer are empty, the slice walks its 256 records, spills
the open row of each tile that holds one with ``spill_keep`` marking its
entries, and clears the ``open`` flag. Once the walk's last chunk has left the
spill buffer, it holds ``flush_done`` high until ``flush_req`` falls. Raising
it at the end of the walk would let it overtake that chunk. In the top, the
slice's link band turns ``flush_done`` into a flush token that follows the
slice's last chunk down the spill chain (*AXI master*). A record request reads
the tile's record, answers with its count four cycles later and writes zero
back. Record requests come only after FLUSH_DONE, when no tile holds a row,
and entries and record requests come only after ``slice_ready``.

Sizes and floorplan
-------------------

The reorder window is set to the value in its range that brings a slice
nearest its planned 24,000 cells. Synthesis gave 28,107 cells at 32, 29,363 at
64 and 30,768 at 96 (slice reorder-window record), because most of the slice
is per-slot state that the window does not size: the reorder stage's tile,
link and class records for 256 slots, and the bin cache's rows and records
for 256 rows. The window is therefore 32, set once in ``rtl/sorter_config.vh``,
which both levels read. Tessellators that keep more than 32 patches open are
held at the lanes (see *Throughput*).

The table gives each unit's cells and standard-cell area at window 32, from
synthesising the unit alone with the level's script and clock (macros
excluded from the area). The whole slice synthesises to 28,107 cells (11,215
registers, 5,127 um2), and the top to 38,182 cells (16,317 registers, 6,748
um2) with the slices as cells, against the planned 24,000 and 16,000.

=================== ====== ======== ========= ==========
unit                copies cells    registers area (um2)
=================== ====== ======== ========= ==========
``reorder_stage``   1      15,910   5,596     2,827
``bin_cache``       1      11,473   5,125     2,163
``tile_table``      1      698      225       91
slice, whole        1      28,107   11,215    5,127
``entry_xbar``      1      13,908   5,304     2,333
``axi_master``      1      9,270    5,152     1,953
``slice_link``      8      590      288       98
``tess_bbox``       4      1,358    420       203
``patch_sequencer`` 1      2,038    584       335
``bin_drain``       1      1,296    335       188
``sorter_regs``     1      1,160    291       166
``l2_station``      2      576      288       97
``apb_bridge``      1      211      84        32
top, whole          1      38,182   16,317    6,748
=================== ====== ======== ========= ==========

The table's figures are those of release 1.0. With the spill chain the whole
top synthesises to 43,566 cells (19,452 registers, about 7,880 um2 of
standard cells with the slices left out). Counted in that netlist, the AXI
master now holds 2,643 registers (its seven-entry write buffer and the grant
counts), the eight link bands 6,812 (each slice's two chunk buffers beside its
link registers) and the four chain stations 1,136.

The top's excess over its plan sits in three places. The crossbar keeps a
two-entry queue of 73-bit link words for each of its 32 source and slice
pairs, each link band two chunk buffers for its slice, and each slice's link
has its spine register stage. None of them can shrink without losing a
requirement: the queues keep one blocked slice from stalling a lane, the
chunk buffers match the slice's two spill credits so that all eight slices
spill while the port writes one chunk a cycle, and the link stages carry the
retire pointer and entries to every slice in the same three cycles. The
chain and the write buffer add about 2,800 registers, the price of a spill
path one chunk wide along the spine.

Slice
~~~~~

The outline counts the scan netlist's standard cells at the floorplan (6,025
um2 at window 32) over the area beside the macros. At 54% they need 11,157
um2, and the eight SRAMs take 3,933 um2 (four 16.72 x 42.0 um and four 8.36 x
33.6 um), so the outline is 155.5 x 97.2 um (360 rows), 15,116 um2 at 53.9%.
The slice stands with its spine-facing edge at the bottom in R0. Its logic
sits along that edge, where all signal pins stand on M3 and M5 in the same x
order in every slice. Its rows start one row above that edge, so that no
supply rail or via stack lies on it, where the top's M3 wires come to the
pins. The four bin-cache banks stand
in two columns at the west and east edges with their pins facing inwards, and
the four register files stand along the far edge as two pairs 40 um apart, one
bump pitch, so that no bump feeds both pairs. Each macro keeps a pin channel
wide enough for five hold buffers an input. The slice routes on M1 to M5; its
supply reaches M5, where the top connects to it.

Top
~~~

The slices stand in four columns, 0 to 3 north of the spine in R0 and 4 to 7
south of it in MX, slice ``s`` in column ``s mod 4`` from the west. Columns
step by the slice width plus a channel, rounded to the 0.144 um pin track
pitch, which gives 4.03 um channels (at most 12 um allowed) and an outline
634.2 um wide. Counted as the slice counts its own, the top's cells of the
scan netlist at the floorplan (9,300 um2 with the spill chain) at 54% over the
spine and the six channels give a spine of 88 rows (23.8 um) and an outline
634.2 x 218.2 um (138,352 um2). Release 1.0's RTL needed only 74 rows, which
overflowed global routing by 17,346 tracks where the eight spill links and
the AXI wires met at the AXI master in the centre, and that overflow is the
reason that the spill path is now one chunk wide along the whole spine
(*AXI master*). With the chain, three layouts at 88 rows came within 15
tracks of a clean global route, but none met setup (best -211.5 ps, on the
crossbar's allocator loops, whose queues a thin spine stretches over 300
um). The top is therefore built with a spine of 122 rows (32.9 um), an
outline 634.2 x 227.3 um (144,174 um2, 40.6% on the slice's basis), which
routes with setup met (top outline record). The 54% target and the
outline's area goal stay open.

Table of cuts
^^^^^^^^^^^^^

The spine's wiring is planned by a table of cuts before layout
(``scripts/spine_cuts.py``, a plan file per floorplan). Each vertical cut of
the spine, at the column boundaries and the centre, counts the east-west
tracks of M2, M4 and M6 in the spine and of M6 over each slice row; each
horizontal cut along the spine's edges, column by column and under the
lanes, the crossbar, the L2 stations and the AXI master, counts the slices'
pins and the M3, M5 and M7 tracks that reach them. Signals are counted by
interface from the synthesised netlist, the units' own wiring is a measured
term per unit, and no layer at any cut is planned above 70% of its tracks.
Tried on release 1.0's 74-row layout, the table shows its east-west overflow
at the centre cut but not the overflow on M3 and M5 at the slices' edges, and
its edge terms are not yet fit to size a spine (spine cuts record). The
tables below are generated.

.. include:: spine_cuts.inc

The lanes stand at the west end beside their pins, the sequencer and the
crossbar next to them and the register block east of the crossbar. The AXI
master and the drain unit stand at the east end, the master under the AXI
pins. Each slice's link band, with its link registers and its two chunk
buffers, stands in the spine along the slice's edge, and the spill chain runs
in a thin band of its own above the south link bands, each station the width
of its column. The L2 bus runs on M6 and M7 over the north slices from edge
to edge, and its two stations stand in the north channels between columns 0
and 1 and between columns 2 and 3, with a repeater for each bit in the centre
north channel, so that the bus never comes down into the spine. The top
routes on M2 to M7 and only on M6 and M7 over the slices; M8 and M9 carry
power.

Pins of the top stand on M4 and M6 on the west and east edges and on M5 and
M7 on the north and south edges. The lanes enter on the west around the
spine's centre line, and ``l2_in`` on M6 at the middle of the north row;
``l2_out`` leaves on the east at the same height, beside the drain. The AXI
port stands on the north edge over slice 3 on every third open M7 track, and
the APB port, scan, resets and ``pclk`` on the south edge over slice 6,
below the register block. The AXI and south pins' buffers stand in the
spine's outer rows straight across from their pins. ``clk`` enters at the
mouth of the centre south channel.

Clock tree
~~~~~~~~~~

Each slice builds its own tree from its ``clk`` pin. Its insertion delay is
241 ps at SS, 178 ps at TT and 142 ps at FF, and its port registers sit within
9 ps of the mean arrival. At the top a script places thirteen BUFx16f buffers
and draws the H-tree's wires on M6 and M7 at 0.16 um, the next width that the
kit allows above the least (ASAP7 has no double width there): from the
``clk`` pin up the centre south channel to a root of two buffers at the spine's
centre, along the spine to the four column centres, and down to 12 taps, the
eight slice ``clk`` pins and one buffer for each spine quarter. The tool
builds only the trees below the quarter taps, gated branches first, and a
short line of buffers after each quarter tap brings the quarter's registers to
the slices' insertion delay. The targets are 20 ps between taps, 100 ps over
the whole domain and 595 ps of insertion.

Budgets
~~~~~~~

A slice's ports are registered on both sides. The slice is given 40% of the
period and the top 60%, so every slice input and output has 566 ps outside
the slice, and one set of budgets holds at all eight placements because the
links have the same stages everywhere. The slice's minimum output delay is
-50 ps, so that hold repair on the wide slice-to-top links lands inside the
slice: 20 ps of tap-to-tap skew, 10 ps between a link register and its tap,
and 20 ps of 5% OCV on about 200 ps of unshared tree on each side.

The static IR-drop limit of 3% a rail is shared as 2.5% for the top and 0.5%
inside a slice, because the drops add. The SRAMs alone draw 28 mW in a slice
(4.0 mW per 256x64 and 3.0 mW per 128x64), about 2.5 W/mm2. The slice has M1
and M2 rails and M5 straps; the top adds M8 and M9 meshes over the whole
outline, M9 straps in pairs under each 16 um bump on a 40 um grid for each
rail, and via stacks from M8 to the slices' M5 straps. Most of a slice's
current leaves through the M8 straps nearest its centre line, so each row of
slices has a 0.96 um VDD and VSS pair of M8 straps about that line with six
rows of cuts down to the slices' pins, the most that M6's width limit allows, and 0.24 um pairs every 10 um
elsewhere with two or three.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's own sign-off times its ports against the delays below. They count
from the slice's reference register, chosen as the top's is (*Interface of
the tile-bin sorter*, *Port timing*) but among the slice's registers, with the
SRAMs left out. Every functional port of the slice has a register of its own
inside and a link register of the top beside it (``slice_link``), so every
group gets the same numbers. The top's 60% of the 943 ps period is 565.8 ps,
which we round to a maximum delay of 566 ps, and that leaves the slice 377 ps
from a pin to its first register and from its last register to a pin.

============== ========================================== ====== ====== ====== ========================================
group          ports                                      dir    max    min    register on the top's side
============== ========================================== ====== ====== ====== ========================================
entries        ``entry_valid``, ``entry_data``,           in     566    0      second entry link stage
               ``entry_tile``, ``entry_class``
retire pointer ``retire_ptr``                             in     566    0      the same stage as the entries
credits        ``credit_valid``, ``credit_class``         out    566    -50    first of two return stages
spill link     ``spill_valid``, ``spill_data``,           out    566    -50    the one spill return stage, ahead of
               ``spill_tile``, ``spill_chunk``,                                the link band's chunk buffers
               ``spill_keep``, ``spill_last``
spill credit   ``spill_credit``                           in     566    0      forward stage, set by the AXI master's
                                                                               grant
records        ``rec_req_valid``, ``rec_req_tile``        in     566    0      forward stage, from the drain unit
records        ``rec_rsp_valid``, ``rec_rsp_count``       out    566    -50    first of two return stages
control        ``rst``, ``tile_chunks_log2``,             in     566    0      slice reset stage, forward stage
               ``flush_req``
status         ``append_pulse``, ``drop_pulse``,          out    566    -50    first of two return stages
               ``flush_done``, ``slice_ready``
scan           ``scan_in``                                in     566    0      a flop of the chain ahead, in the top
                                                                               or another slice
scan           ``scan_out``                               out    566    -50    a flop of the chain behind, in the top
                                                                               or another slice
============== ========================================== ====== ====== ====== ========================================

Delays are in ps. The scan ports carry the functional delays because the
functional constraints give every data port the same ones. In scan shift
every port has 5,000 ps, half the shift period, either way with a minimum of 0,
and ``scan_en`` is held by case analysis in both modes, so it has no delay.

The minimum input delay of 0 lets the slice take an input as changing no
earlier than its own reference arrival. A link register clocked earlier than
that is the top's to mend, because the top times the slice's inputs through
the hold checks of the slice's timing view. The minimum output delay of -50 ps
makes the slice hold every output until 50 ps after its reference arrival,
which is the derivation in *Budgets* above. The budgets hold at every
placement when every path through a slice's ports meets setup at SS and hold
at SS and FF in a flat run of the top with its eight slices, since that run
replaces the assumed 566 ps by the real spine paths. On the release 1.2
exports every one of them was met, with at least 175.9 ps of setup and 26.4 ps
of hold (the integration notes' slice budget table).

Resets
------

``rst_n`` passes a ``sync_cell`` in the ``clk`` domain, whose second stage is
the root of the core reset, and one register for each region (the spine and
each slice's link registers), so every region leaves reset in the same cycle
and the spine's port registers are reset at the fourth ``clk`` edge after
``rst_n`` falls, within the least reset of 4 cycles. The slice adds its own
input register. ``presetn`` passes its own ``sync_cell`` in the
``pclk`` domain. After a core reset each slice clears its tile table (128
cycles, both register files at once) and its free lists, and raises
``slice_ready``. The top clears its sequencer table, then enters IDLE.

Throughput
----------

The eight slices append up to eight entries a cycle, one each. The crossbar
delivers that only when the lanes' tiles are spread so that each slice
receives one entry a cycle. A lane that walks 4x2-tile boxes visits the four
slice pairs once every four cycles, and four lanes whose boxes start at
different column and row parities visit them in a different order each cycle,
so no two meet. Random traffic meets at the slices and gets less; the random
run records the figure. Eight appends a
cycle fill two chunks a cycle, while the AXI port writes one, so the bin
caches act as a write-back pool. A pass whose open tiles plus waiting chunks
stay within each slice's 256 rows bins at eight appends a cycle while spill
catches up. This holds for about 1,900 cycles when each slice has 16 open
tiles. A pass that keeps every tile open, such as a full-screen one, settles
at the AXI port's four appends a cycle.
The pointer retires one patch a cycle, so patches of fewer than eight entries
bin at most their entry count a cycle.

The reorder window bounds how far the lanes can run ahead of the oldest open
patch. When patch lengths differ widely, the lanes with short patches reach
``R + 31`` while a long patch is still being walked, and then wait until it
ends and the pointer moves on. The testbench's open_patches run gives such
traffic with the workload's spread of tiles: lane 0 walks patches of 128
beats, and lanes 1 to 3 share the 96 patches of 4 beats that follow each of
them, so about 97 patches would be open at once. The lanes are held at the
window, and the sorter bins 5.06 appends a cycle (open_patches run, FIGURE
open_patches_appends_per_cycle), against 8.0 for the workload run, whose
patches are all of one length. At the earlier window of 64 the same case gave
5.99 (run record *Slice size against the reorder window*).

Model checking
--------------

The ordering rules and the slice's append pipeline were checked in Murphi
before their RTL was written, and the append model's link band, grants and
write buffer were brought in line with the RTL of the spill chain. The two
models are in ``model/murphi``.
``make model`` runs them with ``model/murphi/run.sh``, outside CI. The script
needs the ``rumur`` package and a C compiler, and installs nothing. It builds
each verifier with ``cc -O2 -mcx16`` and runs it on four threads with a limit
of five minutes. Each model is run once with the rules of this specification,
which must pass, and once for each earlier rule that the design review
replaced, which must fail with its own error. A model that stops finding those
faults therefore fails too.

Ordering model
~~~~~~~~~~~~~~

``ordering.m`` is a message model at the smallest size at which requests
collide:

================================== ==========================================
item                               size
================================== ==========================================
lanes, slices                      2, 2
tiles per slice                    2
reorder window                     2
reorder credits per slice          1 reserve, 1 ordinary (2 slots)
patches                            0 to 2 in the pass, patch 3 of the next
entries per patch                  0 to 2, then the patch-end mark
crossbar queue per lane and slice  1 entry
link to a slice                    2 messages
================================== ==========================================

Patches are handed out in order to whichever lane is idle, so every
assignment of patches to lanes is covered, and each entry goes to any tile of
either slice. The crossbar grants the head of a queue when a credit of the
right class is free, and a head of the oldest patch wins over the others. The
sequencer completes a lane's oldest mark once no queue of that lane holds an
entry of its patch at its head, and moves the pointer one patch a step. The
pointer is a message on each slice's link, behind the entries granted before
it. The slice follows the rules of *Reorder stage* above, with the per-patch
lists indexed by a counter that steps with the pointer and the release list
giving one entry a step to the tile's bin. A message that the slice does not
expect (an entry outside its window, or one that finds no free slot) is an
error.

The model checks:

* order: each bin receives its entries in patch order, and within a patch in
  the order the lane sent them, with no entry twice
* data: the patch number of every binned entry is that of its patch
* ownership: every used slot is on exactly one list and a free slot on none,
  and every entry on a patch list belongs to that list's patch
* credits: per slice and class, free credits plus entries in the link and in
  slots equal the class's size, so all credits are home when the sorter is idle
* deadlock: the only state without a move is the end of the pass (every patch
  up to FLUSH_PATCH retired, queues, links and lists empty, every bin
  complete). Every rule moves something forward, so the model has no cycle and
  this is the same as every state being able to reach the end.

Covers confirm that the runs that matter occur: the pointer reaching a slice
twice with no entry between (283,677 states), a release list holding entries
of two patches (145,806), an entry of the oldest patch passing straight
(1,586,930) and the end of the pass (1,952).

Append pipeline model
~~~~~~~~~~~~~~~~~~~~~

``append.m`` models one slice and its link band cycle by cycle. One rule
firing is one ``clk`` cycle, and its inputs are chosen freely each cycle: an
arriving entry (none, or either tile with the oldest or the next patch, while
a reorder credit is free), a pointer step, a grant to the band, an AXI write
accepted and a write response. A cycle without a grant while the band has an
announced chunk stands for a grant to another band.

================================ ==========================================
item                             size
================================ ==========================================
tiles, rows                      2, 2
reorder slots, window, patches   2, 2, 2
entries per tile                 up to 5 (chunk 0 and one of chunk 1)
spill buffer                     2 chunks
chunk buffers in the link band   2
write buffer                     1 entry, with 1 write waiting at most
================================ ==========================================

Within a cycle the model works in this order, and the RTL must give the same
outcome:

1. The record stage reads the register file (old word if written this cycle).
2. The AXI master takes a response and writes its oldest write buffer entry,
   which frees that entry for grants from the next cycle on. The token moves
   on towards the master, and the band puts in its token if ``flush_done``
   has reached it and both chunk buffers are empty. A grant moves the band's
   older chunk into the write buffer and returns the slice's credit, and the
   master counts last cycle's announcement. The spill link delivers last
   cycle's chunk, which fills a chunk buffer and is announced, or
   ``flush_done``. FLUSH is done if the token has arrived, the write buffer
   is empty and no write waits for its response.
3. The spill buffer sends a beat if it holds a credit, and the bank data of
   last cycle's bypass enters the spill buffer.
4. The pointer step splices the reached patch's list onto the release list.
5. The update stage takes a row if its tile has none (or stalls if none is
   free), writes the bank or bypasses entry 3, and writes the record.
6. A waiting row reads its lowest unread bank that step 5 did not use, and its
   chunk enters the spill buffer once all four banks are read and a place is
   left after the bypass.
7. The record stage moves on, taking the record written in step 5 if the tile
   is the same.
8. The release register feeds the record stage, the release list starts the
   next register-file read, and the arriving entry passes straight or joins a
   list.
9. The flush walk and ``flush_done``.

The model checks that every entry reaches memory exactly once in its chunk
position (bank ``k`` of chunk ``c`` holds entry ``4c + k``), that FLUSH_DONE
comes only when every entry of every bin is in memory, that an open row
belongs to exactly one tile record and every row is free after the flush, that
reorder and spill credits are conserved, that the reorder stage keeps patch
order, that the update stage always sees the tile's current count, that a
grant always finds a chunk in the band, that the master's count equals the
band's chunks not yet announced or granted, and that every grant holds a
write buffer entry. For deadlock, a state in which no choice of inputs changes
anything is an error unless FLUSH is done. Covers confirm a waiting row
spilled, back-to-back appends to one tile, an append stalled for a row, a
flush spilling an open row, the token waiting behind a chunk in the band and
a grant waiting for write buffer space.

Results
~~~~~~~

============================= ========================== ========= ======= =======================================
model                         rules                      states    time    result
============================= ========================== ========= ======= =======================================
ordering                      this specification         5,330,862 90 s    no error
ordering                      splice when passed         88,410    1 s     bin out of patch order
ordering                      patch from the pointer     54,114    1 s     wrong patch number in a bin
ordering                      limit only at FLUSH        1,790,373 25 s    next-pass entry binned in the pass
ordering                      both, pass of two patches  21,823    0 s     deadlock, FLUSH never done
append                        this specification         1,697,875 136 s   no error
append                        idle without spill state   2,327     0 s     FLUSH done with entries outside memory
append                        done at the walk's end     25,558    1 s     FLUSH done with entries outside memory
append                        token passed on at once    64,020    3 s     FLUSH done with entries outside memory
append                        level requests             96        0 s     grant finds no chunk
============================= ========================== ========= ======= =======================================

The figures are those of one ``make model`` run with the append model of the
spill chain, on four threads of the project machine, which was shared with
other jobs. The state counts of the failing runs vary from run to run, because
the threads race to the first error. The level-request run has a write buffer
of two entries, so that two grants can follow each other. The whole script,
with its ten builds, took 9 minutes 46 seconds.

Cases from the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ============================ ===========================
case                                             earlier rule                 this specification
================================================ ============================ ===========================
held entries lose their patch number after the   fails (counterexample 1)     passes: the slot keeps
splice                                                                        the whole entry
FLUSH done while full chunks are in a slice      fails (counterexample 5)     passes once ``flush_done``
(waiting rows, spill buffer, spill link)                                      waits for the spill buffer
                                                                              (counterexample 6)
FLUSH hangs when a lane has taken a patch of     fails (counterexamples 3, 4) passes: FLUSH_PATCH is a
the next pass                                                                 lane limit at all times
a patch's held entries released one patch late   fails (counterexample 2)     passes: splice when the
(splice when passed)                                                          pointer reaches the patch
FLUSH done while the last chunk waits in its     fails (counterexample 8)     passes: the token leaves
link band (design review case 18)                                             the band only with both
                                                                              chunk buffers empty
a band granted twice for one chunk (design       fails (counterexample 9)     passes: the master grants
review case 19)                                                               only announced chunks
================================================ ============================ ===========================

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below is the error trace of a model, written as the events
that a directed test replays. Lanes, patches and tiles are those of the trace.
Counterexamples 1 to 7 are directed tests of the testbench, which checks the
bins and the register outcome named at the end. The testbench has no directed
test for 8 and 9, whose cases the flush_drain run and the assertions of *AXI
master* cover.

1. Patch number taken from the pointer (earlier rule: a held entry is stored
   without its patch number, which is restored from the list it sits on).

   a. Patch 0 on lane 1 is a single empty beat, offered late. Patch 1 on lane 0
      is one triangle on one tile of slice 1, with ``eop``.
   b. The entry of patch 1 (A) reaches slice 1 while the pointer is 0 and is
      held on the list of patch 1.
   c. Patch 0's beat is taken. Patches 0 and 1 are both complete, so the
      pointer moves to 1 and to 2 on consecutive cycles.
   d. Slice 1 splices A onto the release list at pointer 1 and sees pointer 2
      before A leaves. Restored from the pointer, A is binned with patch 2.
      With the whole entry in the slot it keeps patch 1.

2. Splice when the pointer passes the patch (earlier rule).

   a. Patch 0 on lane 1 is a single empty beat, offered late. Patch 1 on
      lane 0 has two triangles A and B on the same tile of slice 1.
   b. A reaches the slice while the pointer is 0 and is held on patch 1's list.
   c. Patch 0 completes and the pointer moves to 1. B is granted after the
      pointer, as the oldest patch.
   d. On pointer 1 the slice splices the list of patch 0, which is empty. B
      finds the release list empty and passes straight to the bin. A follows
      only when the pointer passes patch 1, so the bin holds B before A. With
      the splice on reaching patch 1, A is on the release list and B joins
      behind it.

3. Pass limit set only by the FLUSH command (earlier rule).

   a. Patches 0 to 2 form the pass, and the tessellator offers patch 3 on a
      lane as soon as that lane has sent patch 2, before software writes
      FLUSH.
   b. With the pointer at 2, patch 3 is inside the window and its beat is
      taken. Its entry is binned in this pass. With FLUSH_PATCH = 2 written
      before the pass, the lane holds the beat and the bin holds patches 0 to
      2 only.

4. FLUSH hang (both earlier rules of 2 and 3 together, in a pass of patches 0
   and 1; the bin checks are off in this run, so that the hang is not hidden
   by the order fault).

   a. Lane 1 sends patch 0 as a single empty beat, and the pointer moves to 1.
      Lane 0 sends patch 1 as a single empty beat.
   b. Lane 1 takes the first beat of patch 2, the first patch of the next
      pass, with one triangle on a tile of slice 1 and no ``eop``, while the
      pointer is 1.
   c. FLUSH names patch 1, so lane 1 holds the ``eop`` beat of patch 2.
   d. The pointer moves to 2 behind the entry of patch 2, which slice 1 holds
      on patch 2's list.
   e. On pointer 2 the slice splices the list of patch 1. Patch 2's list waits
      for the pointer to pass 2, which needs the held ``eop`` beat, so slice 1
      never reports idle and FLUSH_DONE never comes. With FLUSH_PATCH as a lane
      limit the beat of patch 2 is never taken.

5. Slice idle without its spill state (earlier rule: a slice is idle once its
   reorder store, release list and append pipeline are empty, and FLUSH is done
   when every slice has spilled its open rows and no write waits for its
   response).

   a. AWREADY is held low, so the two chunk buffers of the slice's link band
      and its spill buffer are full of chunks of other tiles.
   b. One entry of the last patch goes to each of two tiles of the slice.
   c. The pointer passes FLUSH_PATCH. The slice counts as idle, walks its
      records and puts both open rows into the spill buffer.
   d. With no write waiting, FLUSH_DONE is set while those chunks are still in
      the slice. With the rules of *Flush and records*, the walk waits for the
      waiting rows and the spill buffer, and FLUSH_DONE waits for the flush
      token that follows the last chunk out of the link band, an empty write
      buffer and the last response.

6. ``flush_done`` at the end of the walk (the text of *Flush and records* read
   literally).

   a. One entry of the last patch goes to a tile of an otherwise idle slice.
   b. The pointer passes FLUSH_PATCH. The walk puts the tile's open row into
      the spill buffer and ends.
   c. The slice raises ``flush_done`` at once. It reaches the top ahead of the
      chunk, which is still in the spill buffer, so FLUSH_DONE is set with the
      chunk outside memory.

   The slice must therefore raise ``flush_done`` only once its spill buffer
   has sent the last chunk of the walk, which is what the interface
   description's "the slice holds nothing" requires. *Flush and records*
   needs that sentence.

7. Straight pass with a release read in flight (found while checking the
   model against a weakened rule, not from an earlier rule).

   a. Entry A of patch 1 for tile 0 arrives while the pointer is 0 and is
      held.
   b. The pointer reaches 1 and A's list is spliced onto the release list.
   c. In the next cycle the release list starts the register-file read of A,
      and entry B of patch 1 for tile 0 arrives. The list is now empty, but A
      has not reached the append path. B must join the release list behind A.

   Rule 2 of *Reorder stage* is meant this way: the release list is empty
   only when no entry is being read out of it, and it is judged after the
   splice of the same cycle.

8. Flush token passed on at once (earlier rule: the band passes ``flush_done``
   on as soon as it arrives, design review case 18).

   a. The two chunk buffers of the link band and the slice's spill buffer
      hold chunks of other tiles, and the slice has no spill credit.
   b. One entry of the last patch goes to tile 0, and the pointer passes
      FLUSH_PATCH. The walk puts tile 0's open row into the spill buffer.
   c. Grants and writes take three of the older chunks. Tile 0's chunk then
      reaches the band behind the last older one, and ``flush_done`` follows.
   d. The master grants other bands, so both chunks wait in the band. The
      token goes on at once, the write buffer empties and the last response
      returns, so FLUSH is done with tile 0's chunk still in the band. With
      the token held until both chunk buffers are empty, FLUSH waits for that
      chunk's grant, its write and its response.

9. Level requests (earlier rule: the master grants a band while the band's
   request, seen two cycles late, is high, design review case 19).

   a. The band holds two chunks, and the write buffer has two entries free.
   b. The master grants the band in two consecutive cycles, and the band
      empties.
   c. The request that the master sees still reads high, so it grants the
      band a third time, for a chunk that the band does not have. With one
      pulse a chunk and a count, the count is zero after the second grant.

Decisions
~~~~~~~~~

These choices were made for the models, and the RTL follows them.

* An entry being read from the register file for the append path still counts
  as part of the release list (counterexample 7).
* ``flush_done`` rises only after the walk's last chunk has left the spill
  buffer (counterexample 6).
* A waiting row stays owned, and out of the pool, until its chunk has entered
  the spill buffer. Its banks are read lowest first, one a cycle, on banks that
  the append does not write and the bypass does not read. The bypass has the
  first claim on a spill buffer place.
* The release list may start the read of a head that was spliced in the same
  cycle only from the next cycle on.
* Free slots and free rows are taken lowest first.

Some choices belong to the models only. In the ordering model the credits
return to the crossbar in the step in which their entry leaves the reorder
stage, and the pointer waits when a link already holds two messages. In the
append model the slice starts in mid-pass, with its spill buffer and the two
chunk buffers of its link band holding chunks of other tiles and no spill
credit, so that a row waits after a few appends. Writing those chunks gives
the state after reset. A grant there moves the chunk straight into the write
buffer, because the chain delays a chunk and its band's token alike, and the
token reaches the master two cycles after the band puts it in.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering model leaves out: the two sources of a lane (one queue per lane
and slice, of depth 1 instead of 2); beats that give more than one entry, and
the two-a-cycle walk; the separable allocator's round robin and its one grant
per slice per cycle; the credit return link; patch numbers that wrap, so the
window of 96 at the 16-bit wrap is not covered; FLUSH_PATCH raised in steps;
the append path, which it takes as an immediate bin append; reset and drain.

The append model leaves out: the bin cache's read latency (bank data is taken
in the cycle of the read); the register-file write of an entry joining a list
and the link flip-flops' timing; ring overflow and ``drop_pulse``; record
requests from the drain; other bands, which appear only as cycles without a
grant, and the round robin; the chain's stations and the grant delay, so the
slice's spill credit returns in the cycle of the grant; the AW and W
registers, so a write leaves the write buffer in one step; a write buffer of
more than one entry (two in the level-request run) and more than one write
waiting; and more than two patches. A cycle of
states that makes no progress is not looked for in this model, only a state
that no input can leave.
