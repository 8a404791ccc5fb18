Verification of the tile-bin sorter
===================================

The sorter is verified at its ports by one self-checking testbench
(``tile_sorter_tb``) against a Python reference model. Both are written from
the interface description (*Interface of the tile-bin sorter*) and the
specification (*Tile-bin sorter specification*), not from the RTL. Checks
that need internal signals (the retire pointer reaching every slice within
three cycles, the same-tile tail update in one cycle, credits home when idle)
are assertions inside the RTL and are not repeated here.

Reference model and cases
-------------------------

``model/tile_sorter_model.py`` takes the beats that a pass delivers on each
lane and computes every tile's bin. It applies the tile box rule of the
interface description (arithmetic shift right by 9, the off-screen test
before clamping, clamping to 64 x 32 tiles), drops ``empty`` beats, orders
entries by patch distance from the pass's first patch and then by lane order,
and keeps the first ``4 * TILE_CHUNKS`` entries of a bin, counting the rest
as dropped. The bins do not depend on the reorder window, but the directed
cases do, so the model also holds the window (32) that the cases are built
for.

``model/make_cases.py`` builds every case from a fixed seed and writes it to
``tests/cases/NAME/``. Running ``python3 model/make_cases.py`` from the
project root reproduces the committed files exactly. Each file starts with a
comment that names its generator and seed. A case has these files, all read
with ``$readmemh``:

================== ===========================================================================
file               content
================== ===========================================================================
``settings.hex``   32-bit words: pass count, beats per lane, injected error addresses, the
                   restart BIN_BASE, marks of the run (in same_tile the first patch and count
                   of the paired patches), the reorder window of the cases (word 28), and
                   for each pass its first and last patch,
                   TILE_CHUNKS, BIN_BASE, kept and dropped entries, chunk writes, filled
                   tiles, beats per lane and the error events
``laneN.hex``      the 172-bit beats of lane N, all passes in order
``countsP.hex``    the kept entry count of each of the 2048 tiles in pass P
``entriesP.hex``   the kept entries of pass P, tile by tile, each bin in order
================== ===========================================================================

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (0.943 ns by default) and
``pclk`` at 5.0 ns from an offset of 1.37 ns, so the two never share an edge.
The bench drives inputs with non-blocking assignments on the rising edge and
samples outputs on the same edge.

The lane drivers offer each lane's beats in file order and move on only when
``tessN_ready`` takes a beat. They know nothing of the window or FLUSH_PATCH.
Runs may leave random gaps in ``tessN_valid``, and may stop a lane before a
given beat until the run releases it.

A lane may take a beat that fails the intake rule and hold it, up to two
beats, so taking a beat proves nothing about the rule. What the bench can see
is whether a beat could have entered a walk. It bounds the rule from outside
with three facts: the retire pointer is never ahead of the oldest patch whose
beats are not all taken, nor behind the pass's first patch, and FLUSH_PATCH
is never above the value being written or last written. A beat that fails the
rule even against these bounds is surely still in the lane register, and so is
every later beat of its lane. The bench counts such beats in every cycle. A
third one is an error, and while there are two, ``tessN_ready`` must be low in
the next cycle. For example, with FLUSH_PATCH at 23 a lane that offers
patches 24, 25 and 26 may take 24 and 25, must then drop ready, and neither may
reach a bin of the pass. That they did not is checked by the drained bins and
the spilled chunks, which the model computes from the patches up to
FLUSH_PATCH alone, and by a BIN_BASE write after the drain, which must be
accepted because the new pass holds no data until a beat enters a walk.

The AXI memory (``tb/axi_memory.sv``) accepts AW and W independently,
answers writes in order after a random latency and reads in order with
random gaps, and holds each ready low at random for a set share of cycles.
It stores writes under WSTRB, returns SLVERR on the write and read addresses
that a case lists (a failed write is not stored), and drops its queues,
contents and waiting responses while ``rst_n`` is low, as the interconnect is
reset with the core. Its readies are high again in the first cycle after
``rst_n`` rises, unless a run holds AWREADY or ARREADY low. A manager may
raise a valid only at an edge after the reset is high (*AMBA AXI Protocol
Specification*, A3.1.2), so the memory fails any AXI valid that is high in
that first cycle.

The APB master runs every access as setup and access phases on ``pclk`` and
waits up to 400 cycles for PREADY. An access whose PRESETN falls is
abandoned.

Checks in every run
-------------------

======================================= ======================================================================
check                                   rule
======================================= ======================================================================
drained bins                            in every drain, tiles 0 to 2047 in order, each bin's entries and order
                                        as the model's, ``drain_keep`` and ``drain_last`` as the interface
                                        description states, an empty tile as one beat with keep 0, data 0 and
                                        last 1
spilled chunks                          every write lands on a chunk that the pass fills, exactly once, with
                                        WSTRB covering the entries it holds and their data as the model's
flush completion                        when ``irq`` rises for FLUSH_DONE, every chunk of the pass is written
                                        and every write has its response
refill reads                            only in DRAINING, after every write response, one burst per filled
                                        tile in tile order, at the ring's start with ``ceil(count / 4)`` beats
AXI attributes                          IDs, sizes, bursts, cache and protection codes as listed, single-beat
                                        writes, no burst across a 4 KB page, at most 32 writes waiting
handshakes                              AW, W, AR and the drain hold payload and valid until taken, in every
                                        cycle in which ``rst_n`` was high at both edges
lane intake                             at most two beats per lane that surely fail the intake rule, and
                                        ``tessN_ready`` low while there are two, as described above. No lane
                                        is ready from the FLUSH_DONE that the bench reads until the last
                                        drain beat
reset                                   from 8 cycles after ``rst_n`` falls, or from its rise if that comes
                                        first, until START, no lane is ready, no drain or AXI valid is high
                                        and no beat is taken. BREADY and RREADY are low during reset, BREADY
                                        is high outside reset and clearing
clearing                                APB accesses during reset and clearing end with PSLVERR and read data
                                        0, and one is served within 300 cycles after ``rst_n`` rises
L2 bus                                  ``l2_out`` equals ``l2_in`` of two cycles before in every cycle,
                                        through every reset
registers                               reset values, ID with the window that the cases were built for (the
                                        bench takes its window from ID), RETIRE_PTR = FLUSH_PATCH + 1 and
                                        DROP_COUNT as the model's once flushed, DROP_COUNT 0 after the drain,
                                        EVENTS as expected at flush and drain end, PERF_APPENDS equal to the
                                        entries appended since reset
performance counters                    each snapshot lies inside its COMMAND write, so it bounds the bench
                                        cycle at which PERF_CYCLES was 0, and these bounds overlap for every
                                        snapshot since the last core reset. PERF_APPENDS never falls
======================================= ======================================================================

Runs
----

Each run is one plusargs entry, ``+test=NAME``, and reads ``tests/cases/NAME``.
A pass normally ends with its drain. The credits, full_window, apb_reset and
open_patches runs end at FLUSH_DONE instead, because their chunk writes check
every entry and the drain of such bins is checked in other runs, while a drain
of all 2048 tiles costs at least 3,200 cycles.

The edges and core_reset runs add directed passes that the bench builds
after the case's beats and checks against bins it computes itself. Such a
pass has 44 patches of one one-tile beat each, on tiles 0, 77, 1980 and 2047
in turn, with FLUSH_PATCH at its last patch. Lanes 1 to 3 carry the last 12
patches in turn and offer them from before START. Lane 0 carries the first
32 and is held back until lanes 1 to 3 each hold two beats beyond the window.
A directed pass ends at FLUSH_DONE.

=============== ==============================================================================================
run             stimulus and what it adds to the common checks
=============== ==============================================================================================
workload        16 tiles per slice, each lane on its own pair of slices, one two-tile triangle per beat and no
                gaps, 1,248 beats per lane. Prints ``FIGURE appends_per_cycle``
full_screen     every tile gets six entries from two-tile triangles spread over the screen. Prints
                ``FIGURE full_screen_appends_per_cycle``
random          two passes of random patches starting at patch 65400, so the second pass wraps through
                65535. FLUSH_PATCH is raised as patches arrive, BIN_BASE, TILE_CHUNKS and START writes are
                refused while the pass holds data, and the second pass uses other ring settings
same_tile       long runs of one-tile triangles on one tile from several lanes, alternating tiles of one
                slice, and a 128-chunk ring that overflows (a 4 KB refill burst). Then 16 pairs of patches
                on lanes 0 and 1 for the entry that meets the pointer (see below)
full_window     a long patch on lane 0 floods slice 0 while AWREADY is held low for 2,000 cycles, so
                appends stall for want of rows, while the other lanes open the full window of 32 patches
                (patches 5 and 7 hold entries in slice 0, one of them on a shared tile, and 6 has none
                there). The run checks that the window filled and that the beat ending patch 0 left
                all 32 patches of the window complete, so that the pointer then passes them on
                consecutive cycles. It reads RETIRE_PTR and PERF_APPENDS before AWREADY rises: the pointer
                must have passed patch 7 while entries still wait. The run ends at FLUSH_DONE
edges           register access rules first (unmapped offsets, read-only and write-only registers, field
                widths, address bits 1:0, W1C, ``irq``, FLUSH and DRAIN in IDLE). Then two directed passes
                (see above) that START at 65535 and at 65532, just below the wrap, so lanes 1 to 3 offer
                patches 31 and up, or 28 and up, beyond the window from the first open cycle. Each is
                followed by a reset of 16 cycles. Then empty patches, empty beats within a patch, boxes on
                tile borders, partly and wholly off screen, and boxes from the extreme coordinates clamped
                into the screen's corners
core_reset      a reset of 150 cycles in mid-traffic with accesses inside it, then a restart with other
                settings, then resets of 4 cycles at ten points of an APB read of ID (the first in
                mid-traffic, about 2 ns ahead of the read's setup phase). Then three resets of exactly 4
                cycles, each meeting a transfer on offer. After a directed pass (see above) a refill read
                waits for ARREADY, and after a second one a drain beat waits for drain_ready, both readies
                held low through the reset. In a restart a chunk write waits for AWREADY after its W was
                taken, while a lane has room. AWREADY is high again from the rise, and the lanes, held
                back until the edge before the rise, offer a beat in the first cycle after it. A final
                restart completes. The lanes offer the first beat before START, and it must be taken
                within 40 cycles. In each of the four passes of the case only one lane (1, 2, 3, then 0)
                offers beats until a BIN_BASE_LO and a TILE_CHUNKS write have been refused after its
                first beat. A read of ID whose setup phase follows the fall of ``rst_n`` must end with
                PSLVERR after as many wait states as the read of STATUS inside the long reset, and a read
                that ends without it must return the ID value
apb_reset       a write of IRQ_ENABLE abandoned by PRESETN in its access phase, with traffic running. The
                first access after PRESETN rises (raising FLUSH_PATCH) must succeed, settings must be
                unchanged and the pass must complete. Then PRESETN falls for 4 ``pclk`` cycles at eight
                points of a write, from its setup phase to after its end, and each time a write of
                IRQ_ENABLE in the first cycle after the rise must succeed and read back. The run ends at
                FLUSH_DONE
axi_errors      40% back-pressure on every AXI channel, slow responses, SLVERR on two chunk writes and one
                refill beat, a 2-chunk ring that overflows. Checks DROP_COUNT, RING_OVERFLOW,
                AXI_WRITE_ERROR, AXI_READ_ERROR and ``irq``. Entries of a failed chunk write are not compared
credits         every tile opens a row while AWREADY is low, then eight tiles per slice need a second row,
                so appends stall in every slice. In each of two rounds two lanes stop before four
                consecutive patches (each lane holds an even and an odd one) while the other two lanes
                fill every slice's ordinary credits with the 28 younger patches the window allows. The
                held lanes are released once the others have taken nothing for 64 cycles. By then the
                beats that the others took must give at least 240 entries of the younger patches to
                some slice, because nothing older is left in the slices and only a slice without an
                ordinary credit stops them. In the first round AWREADY stays low for 200 more cycles,
                and PERF_APPENDS must not have reached the pass's entries. The run ends at FLUSH_DONE,
                whose chunk writes check every entry
flush_drain     AWREADY low from START, and FLUSH written while lanes 0 to 2 deliver and lane 3 already holds
                two beats of the next pass. FLUSH and FLUSH_PATCH are refused in FLUSHING and DRAIN before
                FLUSH_DONE. AWREADY rises 600 cycles after the last beat, with slow write responses. After
                the drain every lane must hold two beats of the next pass, and those enter only when
                FLUSH_PATCH is raised. Then a pass under back-pressure everywhere, a pass of empty
                patches only, closed by FLUSH and DRAIN in one write, and a pass whose one entry lies on
                the last tile of slice 0's flush walk (see below). That pass ends at FLUSH_DONE
open_patches    each lane on its own pair of slices as in the workload, lane 0 with 8 patches of 128 beats
                and lanes 1 to 3 with 96 patches of 4 beats after each of them, so the lanes would keep
                about 97 patches open. The run checks that the lanes reached the window's last distance
                (31) and held two beats beyond the window, and prints
                ``FIGURE open_patches_appends_per_cycle``
=============== ==============================================================================================

Directed cases
--------------

Some outcomes depend on timing inside the design. The bench provokes them from
the ports with lane timing and AXI back-pressure, and the table says how sure
we are that each is reached.

======================================= ================ ======================================================
case                                    run              how it is provoked, and confidence
======================================= ================ ======================================================
held entries of patches 5 and 7 and     full_window      AWREADY low fills slice 0's rows, so its appends
none of 6, the pointer passing 5, 6                      stall, while patches 1 to 31 complete. The bench
and 7 on consecutive cycles, appends                     reads RETIRE_PTR past patch 7 and PERF_APPENDS
stalled                                                  short of the pass before AWREADY rises. That the
                                                         pointer took 5, 6 and 7 on consecutive cycles
                                                         follows from the whole window being complete when
                                                         patch 0 ends, which the bench checks, and is not
                                                         seen directly. The chunk writes check each entry's
                                                         patch number. High
lanes held at the window                open_patches     lanes 1 to 3 reach patch ``R + 31`` during each of
                                                         lane 0's long patches and then wait. The bench
                                                         counts the lane cycles with two beats at distance 32
                                                         or more from the oldest open patch (1,934 in the
                                                         run) and checks that ready is low in each. The
                                                         chunk writes check that no entry is lost or out of
                                                         order. High
FLUSH with chunks inside a slice and    flush_drain      AWREADY low from START with more chunks in a slice
AWREADY low for long                                     than its link band and the spill buffer hold, then
                                                         slow responses so that at least 16 writes wait. The
                                                         flush completion check runs when ``irq`` rises. High
a lane holding a patch of the next      flush_drain      lane 3 has two short patches in the first pass and
pass when FLUSH is written                               FLUSH is written once it holds two beats of the next
                                                         pass. They must not reach the first pass's bins,
                                                         and must reach the second pass's. High
a chunk spilled in the last cycles of   flush_drain      the last pass has a single entry, on tile 1980
the flush walk                                           (local tile 255 of slice 0, the last one its walk
                                                         reaches). The slices walk in step and no other slice
                                                         spills, so FLUSH_DONE waits for this chunk alone, and
                                                         the flush completion check runs when ``irq`` rises.
                                                         A slice that raised ``flush_done`` without waiting
                                                         for its append pipeline or its bin cache would set
                                                         FLUSH_DONE three cycles ahead of the write. High
the oldest patch progressing only on    credits          all 32 crossbar queues (four lanes by eight slices)
reserve credits                                          carry an oldest patch of each parity while younger
                                                         patches hold the ordinary credits of every slice. A
                                                         queue that fails to see its head as oldest can take
                                                         no credit, and the pass deadlocks. The bench sees
                                                         the other lanes stall, not the credit counts. High
every slice's reorder store full (256   credits          in the first round appends stall for want of rows
slots)                                                   while younger patches charge the ordinary credits and
                                                         the oldest patch the reserve ones, and no entry can
                                                         leave. The bench sees appends stop for 200 cycles
                                                         while the held lanes deliver, and enough younger
                                                         entries taken to spend one slice's ordinary credits.
                                                         Medium: that every slice spent both classes follows
                                                         from the counts, and is not seen
credits returned to the class that      credits          every slice charges about 200 ordinary credits
each entry charged                                       before the first round and 240 in it. A slice that
                                                         returned ordinary credits to the reserve would run
                                                         out early in the first round, and the filling lanes
                                                         would stop with far fewer younger entries than that
                                                         for every slice. High
an entry of patch P arriving in the     same_tile        FLUSH_PATCH releases both lanes in one cycle. Lane 0
cycle in which the pointer reaches P                     sends patch P-1 (12 one-tile beats in other slices),
                                                         lane 1 sends patch P (three entries of one tile,
                                                         then empty beats, then a fourth entry of that tile).
                                                         The gap grows by a cycle in each of 16 pairs, so the
                                                         late entry sweeps from 2 cycles before to 13 after
                                                         P-1's last entry. Medium: the sweep spans the
                                                         pointer's path, but the bench cannot see which pair
                                                         hit the cycle
======================================= ================ ======================================================

Equivalent changes
------------------

Two single-signal changes of the RTL leave every port as it is, so no
testbench can catch them. They are the only survivors of the sign-off's
mutant check at the window of 32, which caught 29 of its 30 mutants over all
modules and 19 of its 20 in control logic. Both arguments below hold for any
window.

The APB bridge abandons a waiting access only while no acknowledge has
arrived (``abandon = request & ~acknowledge_sync & core_down``). Without the
``~acknowledge_sync`` term the outcome changes only when an acknowledge and
the core being down reach the bridge on the same ``pclk`` edge while
``response_error`` is low, and that cannot happen. The bridge sees a fall of
``rst_n`` two ``pclk`` edges (at least 10 ns) after it. The core's reset
arrives four ``clk`` cycles after the fall and clears the acknowledge, and as
the request is still high the core performs the access again with
``clearing`` set, which sets ``response_error`` within six cycles (5.7 ns).
An acknowledge that meets the clearing flag alone comes from an access
performed during clearing, which sets ``response_error`` as well. The access
ends with PSLVERR and read data 0 in both designs. Only an ``rst_n`` pulse
shorter than a ``clk`` period, which the interface rules out, tells them
apart.

In a slice's reorder stage, ``young_cleared`` passes the clear of the list
that stage 4 splices to a young entry in stage 2 that joins the same list. An
entry travels with the pointer of the cycle in which the crossbar granted it,
so it joins the list being spliced only if its patch is that pointer plus 31
and the pointer stepped in that very cycle. The lane admits such a patch only
once its copy of the pointer, two cycles old, has made that step, and the
beat then passes the walk register and a crossbar queue, so its grant comes
at least four cycles after the step. The term is therefore always 0 in the
sorter. In the random, same_tile, full_window, credits and core_reset runs
about 2,500 young entries stood in stage 2 during a splice, none of them on
the spliced list (counted at the earlier window of 64).

Figures
-------

During the workload and full-screen passes the bench repeats PERF_SNAPSHOT
followed by reads of PERF_CYCLES and PERF_APPENDS. Every bit of PERF_CYCLES
below the top bit of its largest value must be seen both at 0 and at 1, and
likewise for PERF_APPENDS, from bit 3 in the workload run, whose slices append
in step eight entries a cycle. A snapshot counts when all
four lanes still had beats of the pass to offer, and had taken at least 3% of
them, both before and after its COMMAND write. The lanes offer a beat in every
cycle, so the load is full between such snapshots. The figure is the
difference in PERF_APPENDS over the difference in PERF_CYCLES between the
first and last of them, and the window must span at least 1,000 cycles. The
bench also compares PERF_CYCLES with its own cycle count and prints the chunk
writes in the window.

Note that the full-screen pass gives each tile only six entries, to keep the
run short. Its figure is the average over the pass, in which the row pool
first fills at up to eight appends a cycle and the rest then waits for
spilled rows. It is not the settled rate of a long full-screen pass.

The open_patches run measures its figure in the same way, and there every bit
of PERF_APPENDS from bit 1 must change, because each lane's two slices append
in step. Its lanes wait at the window for most of each long patch, so its
figure is the rate of traffic that would keep more patches open than the
window allows, not a peak rate.

Every run prints ``FIGURE cycles`` with the ``clk`` cycles it took, and each
pass prints the cycles at which it started, its lanes had delivered, and the
bench saw FLUSH_DONE and DRAIN_DONE.

Running
-------

The sign-off command builds the bench with Verilator and runs each entry. By
hand, from the project root::

    verilator --binary --timing -Wno-fatal -j 4 --top-module tile_sorter_tb -Irtl -Mdir build/bench/obj \
        rtl/*.v sim/*.v tb/bench_checks.sv tb/axi_memory.sv tb/tile_sorter_tb.sv -o tile_sorter_tb
    build/bench/obj/tile_sorter_tb +test=workload

The bench also runs in the four-state simulator, which the tools
description names. The core_reset run takes ``+first_lead``, ``+last_lead``
and ``+lead_step``, the cycles from PSEL to the fall of ``rst_n`` for its
resets across an APB read (-4, 25 and 3 by default). A negative value makes
``rst_n`` fall that many cycles after the ``pclk`` edge ahead of the setup
phase. Every run takes ``+error_limit``, the number of failures after which
it stops (10 by default).

Note that the two simulators do not schedule the bench's non-blocking
assignments alike. Verilator lets a register take a value that the bench
assigns on the same rising edge, a cycle earlier than the language standard
and the four-state simulator give. In the same_tile run at commit a6965c7
the core reset is released at 22.18 ns in Verilator and at 23.13 ns in the
four-state simulator, and the first APB access ends at 38.87 ns against
43.87 ns. From then on the runs are not alike cycle for cycle, so their cycle
figures differ and a comparison of signals between the two must allow for
the offset. The core resets after power-up move ``rst_n`` a quarter period
after a clock edge instead, so the design samples a reset of 4 cycles low at
exactly four edges in both simulators.
