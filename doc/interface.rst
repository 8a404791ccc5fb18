Interface of the tile-bin sorter
================================

The sorter (``tile_sorter``) has one core clock ``clk`` and an APB clock
``pclk`` that is asynchronous to it. Every port below is synchronous to
``clk`` unless the table says otherwise. Bit 0 is the least significant bit
of every bus. A valid/ready port transfers a word in each ``clk`` cycle in
which both are high, and the sender holds the word and its valid until then.

Screen, tiles and slices
------------------------

The screen is 2048 x 1024 pixels, cut into 32x32-pixel tiles, so 64 columns
(``tx`` 0..63) and 32 rows (``ty`` 0..31). A tile's number is ``{ty, tx}``
(11 bits, 0..2047). The tile belongs to slice ``{ty[0], tx[1:0]}`` and has the
local number ``{ty[4:1], tx[5:2]}`` (0..255) there.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ========= =====================================================
port          dir   width     meaning
============= ===== ========= =====================================================
clk           in    1         core clock, a period of 943 ps or longer
rst_n         in    1         core reset, low active, asynchronous to ``clk``
pclk          in    1         APB clock, a period of 5.0 ns or longer, in any phase relation to ``clk``.
                              It may stop while no APB access is in flight
presetn       in    1         APB reset, low active, asynchronous to ``pclk``
scan_en       in    1         scan shift enable, 0 in functional mode
scan_in       in    17        chain inputs: 0..15 on ``clk``, 16 on ``pclk``
scan_out      out   17        chain outputs, as ``scan_in``
irq           out   1         interrupt, high while an enabled event is set
============= ===== ========= =====================================================

Tessellator lanes (N = 0..3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ========= =====================================================
port          dir   width     meaning
============= ===== ========= =====================================================
tessN_valid   in    1         a triangle beat is offered
tessN_ready   out   1         the beat is taken
tessN_data    in    172       the beat, laid out below
============= ===== ========= =====================================================

============ ======= =======================================================
bits         field   meaning
============ ======= =======================================================
17:0         v0x     vertex 0 x, signed 14.4 fixed point, in pixels
35:18        v0y     vertex 0 y
53:36        v1x     vertex 1 x
71:54        v1y     vertex 1 y
89:72        v2x     vertex 2 x
107:90       v2y     vertex 2 y
123:108      patch   patch sequence number
137:124      prim    primitive index within the patch
169:138      offset  vertex-buffer offset
170          eop     ``end_of_patch``: the last beat of its patch
171          empty   ``no_triangle``: the beat carries no triangle
============ ======= =======================================================

Every patch ends with exactly one beat that has ``eop`` set. A patch that
produced no triangles sends a single beat with ``eop`` and ``empty`` set. A
beat with ``empty`` set gives no bin entry, whatever its vertices. Patch
numbers are dense, and each patch is delivered on exactly one lane, ascending
on that lane.

L2 return bus
~~~~~~~~~~~~~

============= ===== ========= =====================================================
port          dir   width     meaning
============= ===== ========= =====================================================
l2_in         in    288       shader cores' return bus, west edge
l2_out        out   288       the same word exactly two ``clk`` cycles later, east
============= ===== ========= =====================================================

The bus is opaque. Its two pipeline registers have no reset, so the latency
stays two cycles through every reset and in every state of the sorter.

Drain
~~~~~

============= ===== ========= =====================================================
port          dir   width     meaning
============= ===== ========= =====================================================
drain_valid   out   1         a drain beat is offered
drain_ready   in    1         the beat is taken
drain_data    out   128       two bin entries: [63:0] first, [127:64] second
drain_keep    out   2         bit 0 marks [63:0] valid, bit 1 marks [127:64]
drain_tile    out   11        tile number ``{ty, tx}`` of the beat
drain_last    out   1         the last beat of this tile's bin
============= ===== ========= =====================================================

A bin entry is 64 bits:

=========== ========= ======================================================
bits        field     meaning
=========== ========= ======================================================
31:0        offset    vertex-buffer offset of the triangle
45:32       prim      primitive index
61:46       patch     patch sequence number
63:62       reserved  zero
=========== ========= ======================================================

AXI4 master
~~~~~~~~~~~

The port is an AXI4 manager with 4-bit IDs, 40-bit addresses and 256-bit data,
reset with the core domain. Every signal of the five channels is present
(``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``,
``axi_awlock``, ``axi_awcache``, ``axi_awprot``, ``axi_awqos``,
``axi_awvalid``, ``axi_awready``; ``axi_wdata``, ``axi_wstrb``,
``axi_wlast``, ``axi_wvalid``, ``axi_wready``; ``axi_bid``, ``axi_bresp``,
``axi_bvalid``, ``axi_bready``; the read address channel as the write one
with ``ar``; ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``,
``axi_rvalid``, ``axi_rready``), with AXI4's widths (``axlen`` 8, ``axsize``
3, ``axburst`` 2, ``axlock`` 1, ``axcache`` 4, ``axprot`` 3, ``axqos`` 4,
``xresp`` 2, ``wstrb`` 32).

======================== =========================================================
field                    value
======================== =========================================================
axi_awid, axi_arid       0
axi_awlen                0: every write is a single beat
axi_arlen                number of chunks read, minus one (0..127)
axi_awsize, axi_arsize   5 (32 bytes)
axi_awburst, axi_arburst 1 (INCR)
axi_awlock, axi_arlock   0
axi_awcache, axi_arcache 4'b0011 (normal, non-cacheable, bufferable)
axi_awprot, axi_arprot   0
axi_awqos, axi_arqos     0
axi_wlast                1
axi_wstrb                one byte lane per byte of each entry the chunk holds
axi_bready               high outside reset and clearing
axi_rready               high while the drain has room for a beat
======================== =========================================================

Only the bins use memory. Tile ``t`` owns a ring of ``TILE_CHUNKS`` chunks of
32 bytes at ``BIN_BASE + t * TILE_CHUNKS * 32``. Chunk ``c`` of the ring holds
entries ``4c`` to ``4c + 3`` of the bin, entry ``4c + k`` in bytes ``8k`` to
``8k + 7``. ``BIN_BASE`` is 4 KB aligned and ``TILE_CHUNKS`` is a power of two
of at most 128, so a ring never crosses a 4 KB boundary. A bin starts at
chunk 0 of its ring in every pass, so a refill never wraps and reads chunks
0 to ``ceil(count / 4) - 1`` in one burst.

Each write offers its address and its data in the same cycle. The two
handshakes may complete in different cycles, and the next write is offered
only once both have. At most 32 writes wait for their response at any time. Chunks of one
slice are written in the order that the slice spilled them. Chunks of
different slices are written in the order in which the sorter grants the
slices, one a cycle at most, in round robin among the slices that have a
chunk ready, so no slice waits behind more than seven others. Each chunk of
a pass is written once. A write response other than OKAY sets the event
``AXI_WRITE_ERROR``. The chunk may then be lost, and the pass goes on. A read
response other than OKAY sets ``AXI_READ_ERROR``, and the drain sends the
beat's data as received.

APB slave
~~~~~~~~~

============= ===== ========= =====================================================
port          dir   width     meaning
============= ===== ========= =====================================================
apb_psel      in    1         APB select, on ``pclk``
apb_penable   in    1         access phase
apb_pwrite    in    1         write
apb_paddr     in    12        byte address; bits 1:0 are ignored
apb_pwdata    in    32        write data
apb_prdata    out   32        read data, 0 with PSLVERR
apb_pready    out   1         access ends
apb_pslverr   out   1         access failed and had no effect
============= ===== ========= =====================================================

An access takes several ``pclk`` cycles, because every register lives in the
``clk`` domain and is reached by a request and acknowledge handshake.

Port timing
~~~~~~~~~~~

Each port has one budget, the share of its clock period that the logic
outside the sorter may use. The figures are in the integration notes
(*Integration notes*, *Port timing*). A budget does not count from the clock
pin but from the clock arrival at one register of the sorter, the reference
register, which is chosen at each corner as follows:

1. Every rising-edge register of the clock in the top level counts. Clock
   gates and dividers do not, and neither do the slices, which the top is timed
   with as hardened blocks, so no register inside a slice counts.
2. The arrival of each register is taken midway between its early and its
   late clock arrival at that corner.
3. The reference register is the one whose arrival is nearest the mean of
   those arrivals.

An input with a budget of 425 ps must therefore settle no later than 425 ps
after the late clock arrival at the reference register, and must hold until
its early arrival, since the minimum delay is 0 on every port. An output with
a budget of 470 ps is valid 470 ps before the late arrival at the reference
register of the next edge. On the
window-64 exports of top sign-off run 4 the mean over 16,230 registers was
479.9 ps at SS and 316.3 ps at FF, and the reference registers were
``u_entry_xbar.g_queue[4].entry0[16]`` at SS and
``u_entry_xbar.g_queue[16].entry1[61]`` at FF. A flat timing run of the top
with its slices uses the same rule, and so counts from a register of the top
and never from one inside a slice.

Registers
---------

=========== ============= ====== ======= =============================================================================
offset      name          access reset   meaning
=========== ============= ====== ======= =============================================================================
0x000       ID            RO     see     [31:16] 0x5442, [15:8] version 1, [7:0] reorder window
0x008       STATUS        RO     0       [2:0] state: 0 IDLE, 1 OPEN, 2 FLUSHING, 3 FLUSHED, 4 DRAINING
0x00C       EVENTS        W1C    0       sticky events, bits below; writing 1 clears a bit
0x010       START         WO     --      [15:0] first patch of the pass; opens the lanes (IDLE only)
0x014       FLUSH_PATCH   RW     0       [15:0] last patch that the lanes may accept
0x018       COMMAND       WO     --      bit 0 FLUSH, bit 1 DRAIN, bit 2 PERF_SNAPSHOT
0x01C       RETIRE_PTR    RO     0       [15:0] oldest patch not yet retired
0x020       IRQ_ENABLE    RW     0       event bits that drive ``irq``
0x024       BIN_BASE_LO   RW     0       [31:12] address bits 31:12; [11:0] read 0
0x028       BIN_BASE_HI   RW     0       [7:0] address bits 39:32
0x02C       TILE_CHUNKS   RW     3       [2:0] log2 of the ring size in chunks (1 to 128)
0x030       DROP_COUNT    RO     0       [31:0] entries dropped on a full ring in this pass, saturating at 0xFFFFFFFF
0x034       PERF_CYCLES   RO     0       ``clk`` cycles counted from 3 ``clk`` cycles after ``rst_n`` rises, as of the last snapshot
0x038       PERF_APPENDS  RO     0       entries kept in bins since reset (drops not counted), as of the last snapshot
=========== ============= ====== ======= =============================================================================

Event bits (EVENTS and IRQ_ENABLE): bit 0 FLUSH_DONE, bit 1 DRAIN_DONE, bit 2
DRAIN_REFUSED, bit 3 AXI_WRITE_ERROR, bit 4 AXI_READ_ERROR, bit 5
RING_OVERFLOW. ``irq`` is high while ``EVENTS & IRQ_ENABLE`` is not zero, from
one ``clk`` cycle after the EVENTS bit is set. An EVENTS bit is set this many
``clk`` cycles after the edge of its cause:

=============== ======= ==========================================================
event           cycles  cause
=============== ======= ==========================================================
FLUSH_DONE      2       B handshake of the pass's last write, where that is the last
                        condition of FLUSHED to be met
DRAIN_DONE      1       handshake of the last drain beat
DRAIN_REFUSED   1       the ``clk`` side's performing of the COMMAND write, before the
                        APB access ends
AXI_WRITE_ERROR 2       B handshake with an error response
AXI_READ_ERROR  1       R handshake with an error response
=============== ======= ==========================================================

Unused bits read 0 and ignore writes. A read or write of an unmapped offset,
a write to a read-only register and a read of a write-only one end with
PSLVERR.

Passes
~~~~~~

The sorter steps through these states.

========== ======================================================================================
state      behaviour
========== ======================================================================================
IDLE       after reset. The lanes are closed. START opens a pass at the written patch number.
OPEN       the lanes accept beats as described below. COMMAND.FLUSH moves to FLUSHING.
FLUSHING   the lanes still accept patches up to FLUSH_PATCH. Once the retire pointer has passed
           FLUSH_PATCH, every slice has spilled its partly filled chunks, no chunk is left inside
           the sorter and every write has its response, FLUSH_DONE is set and the state is FLUSHED.
FLUSHED    COMMAND.DRAIN moves to DRAINING.
DRAINING   every bin is sent on the drain port in tile order and cleared. After the last beat is
           taken, DRAIN_DONE is set, DROP_COUNT is cleared and the state is OPEN, with the retire
           pointer at FLUSH_PATCH + 1. The lanes then accept nothing until FLUSH_PATCH is raised.
========== ======================================================================================

A lane takes a beat of patch ``p`` only in OPEN or FLUSHING, and only while
``(p - RETIRE_PTR) mod 65536`` is below both the reorder window (32) and
``(FLUSH_PATCH + 1 - RETIRE_PTR) mod 65536``; a distance of 32768 or more
counts as zero. Each lane has a register for two beats. A beat that fails the
rule waits there, and ``tessN_ready`` is low while the register is full, in
every state but OPEN and FLUSHING, and during reset and clearing. The
retire pointer moves past a patch once all its beats have been taken and all
its bin entries have left the crossbar. Software raises FLUSH_PATCH as it
submits patches, so a patch of the next pass can never enter a walk before
the current pass is drained. FLUSH_PATCH must only be raised: a beat may enter
a walk under the old value for up to two cycles after a write.
``(FLUSH_PATCH - RETIRE_PTR) mod 65536`` must stay below 32767, because a
larger distance counts as zero and FLUSH would then complete with those patches
never binned.

Register writes that meet other activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================== ==============================================
case                                                outcome
=================================================== ==============================================
START outside IDLE                                  PSLVERR, no effect
FLUSH_PATCH written in FLUSHING, FLUSHED, DRAINING  PSLVERR, no effect
FLUSH outside OPEN                                  PSLVERR, no effect
DRAIN in any state but FLUSHED                      write completes, DRAIN_REFUSED is set, no other
                                                    effect; the other commands of the write are
                                                    still taken
BIN_BASE_* or TILE_CHUNKS written while a pass      PSLVERR, no effect. A pass holds data from the
holds data                                          first beat that enters a walk after it opened
                                                    until its drain ends
two commands in one COMMAND write                   taken in the order FLUSH, DRAIN, PERF_SNAPSHOT
PERF_SNAPSHOT                                       PERF_CYCLES and PERF_APPENDS take their
                                                    counters' values of the same cycle
=================================================== ==============================================

Bin contents
~~~~~~~~~~~~

A bin holds one entry for each beat, not ``empty``, whose tile box covers the
tile. A beat's box runs from ``floor(min x / 32)`` to ``floor(max x / 32)`` in
tile columns and likewise in rows, over its three vertices, with both ends
included. A box wholly outside columns 0..63 or rows 0..31 gives no entry. A
box that is partly outside is clamped to the screen.

The entries of a bin are in patch order, and within one patch in the order in
which its lane delivered the beats. A bin that would hold more than
``4 * TILE_CHUNKS`` entries keeps the first ones, drops the rest, counts each
in DROP_COUNT and sets RING_OVERFLOW.

The drain sends tiles 0 to 2047 in order. A tile with ``n`` entries takes
``ceil(n / 2)`` beats, two entries a beat, with ``drain_keep`` 2'b01 on an odd
last beat and ``drain_last`` on the last. A tile with no entry takes one beat
with ``drain_keep`` 0, ``drain_data`` 0 and ``drain_last`` 1.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================================== ======================================================
case                                                        outcome
=========================================================== ======================================================
two entries for one tile in consecutive cycles              both are appended in that order; the second sees the
                                                            first's count
an entry of the oldest patch and a release in one slice     the released entries go first, so the bin stays in
in one cycle                                                patch order
entries of two lanes for one slice in one cycle             one is taken, the other waits in its queue; entries
                                                            of the oldest open patch win. The order of entries
                                                            of different tiles is free
the retire pointer advancing on consecutive cycles          each patch's held entries are released in patch
                                                            order
an entry that arrives at a slice in the cycle in which      it follows that patch's held entries
the pointer reaches its patch
FLUSH in mid-traffic                                        lanes keep taking patches up to FLUSH_PATCH; FLUSH
                                                            completes after them
DRAIN before FLUSH_DONE                                     DRAIN_REFUSED, no other effect
spill and refill of one ring                                refill reads start only in DRAINING, after every
                                                            write of the pass has its response
full chunks in several slices at once                       the slices' chunks are written in round-robin order, as
                                                            the AXI section gives it
an AXI error response                                       see the AXI section; the pass continues
a full ring                                                 see Bin contents
=========================================================== ======================================================

Resets
~~~~~~

=================== =====================================================================================
case                outcome
=================== =====================================================================================
core reset          (``rst_n`` low for at least 4 ``clk`` cycles) clears every register of the ``clk``
                    domain, settings and events included, and the pass in flight is lost.
                    ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` follow ``rst_n`` itself and are
                    low within one ``clk`` period after it falls, so a transfer on offer is withdrawn
                    without its handshake while the interconnect, which is reset with the core, is in
                    reset. From the fourth ``clk`` edge after ``rst_n`` falls, and from its rise at the
                    latest, no port takes a transfer while the core is in reset or clearing its tables
                    afterwards (at most 300 ``clk`` cycles after ``rst_n`` rises): ``tessN_ready``,
                    ``drain_valid``, ``axi_*valid``, ``axi_bready`` and ``axi_rready`` are low. APB
                    accesses then end with PSLVERR. The state is IDLE once clearing ends, and the lanes
                    stay closed until START names the next patch. The tessellators are reset with the
                    core: their offers end as ``rst_n`` falls, and they offer again from the patch that
                    START names.
APB reset           (``presetn`` low for at least 4 ``pclk`` cycles) changes no setting or state of the
                    core. An access in flight is abandoned: the core may or may not have performed it,
                    and completes its side of the handshake. The first access after ``presetn`` rises
                    is served normally.
=================== =====================================================================================

The L2 bus keeps its two-cycle latency through both resets.

Slice partition ports
---------------------

Each of the eight ``bin_slice`` instances has the ports below, all on ``clk``.
Every input and output is registered inside the slice. The top's link
registers stand beside each slice, and the link from the crossbar to a slice
and back has the same number of register stages for every slice.

================ ===== ========= ===============================================================
port             dir   width     meaning
================ ===== ========= ===============================================================
clk              in    1         core clock
rst              in    1         synchronous reset, high active, from the top's reset pipeline
scan_en          in    1         scan shift enable
scan_in          in    16        chain inputs
scan_out         out   16        chain outputs
tile_chunks_log2 in    3         TILE_CHUNKS setting, constant during a pass
entry_valid      in    1         an entry arrives
entry_data       in    64        the bin entry
entry_tile       in    8         its local tile
entry_class      in    1         the credit class it charged: 1 reserve, 0 ordinary
retire_ptr       in    16        retire pointer, delayed by as many stages as the entry link
flush_req        in    1         the pointer has passed FLUSH_PATCH in FLUSHING; spill open chunks
rec_req_valid    in    1         read and clear one tile record (drain)
rec_req_tile     in    8         its local tile
credit_valid     out   1         one reorder slot is free again
credit_class     out   1         the class of the freed slot
spill_valid      out   1         a spill beat (half a chunk)
spill_data       out   128       entries 0 and 1 on the first beat, 2 and 3 on the second
spill_tile       out   8         local tile of the chunk
spill_chunk      out   7         chunk index in the tile's ring
spill_keep       out   4         entries of the chunk that are valid
spill_last       out   1         the second beat
spill_credit     in    1         the top has freed room for one chunk
rec_rsp_valid    out   1         record response, in request order
rec_rsp_count    out   10        entries in the tile's bin
append_pulse     out   1         an entry was appended to a bin
drop_pulse       out   1         an entry was dropped on a full ring
flush_done       out   1         high while ``flush_req`` is high and the slice holds nothing
slice_ready      out   1         reset and table clearing are over
================ ===== ========= ===============================================================

The slice starts with two spill credits (chunks) after reset. The top gives
each slice 256 reorder credits in two classes: 16 reserve credits, charged
only by entries of the oldest open patch, and 240 ordinary ones.
