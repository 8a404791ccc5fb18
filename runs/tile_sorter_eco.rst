Top ECO stage: the last slew and hold misses
============================================

Top sign-off run 3 judged the route-14 top and left two timing misses, both
small and both where the estimates of the earlier stages had put wires
shorter than the extraction found them::

  slew/func/SS: 25 pins over; worst load_slew5583/A 0.3715 ns (at most 0.32)
  hold/func/FF: -0.003065 ns, axi_rdata[215] to u_axi_master.refill_data[215]/D;
                11 of 33733 endpoints miss

The route stage's own extraction saw the same: 44 pins over the slew limit at
SS (up to 397 ps, on a spill link into the AXI master and on scan inputs of
the crossbar's queue registers) and hold at 0.0 ps at FF on the AXI read data
inputs. The ECO stage (``flow/tile_sorter/eco.tcl``, between the route and the
final stage) works on the routed database with the route stage's SPEF read
for both corners.

Tries
-----

Each try ran on a copy of the routed top at 3 threads, or in the flow at 8.

================================== ==============================================
try                                outcome
================================== ==============================================
the layout tool's slew repair on   found 354 slew violations but buffered 10,695
the routed top, 15% in hand        nets, most of them for sharper edges on nets
                                   that run over or into the slices (tool notes);
                                   stopped
the layout tool's own repair of    the same buffering in its first round; later
routed timing                      rounds ran on for 40 minutes with setup +15.6
                                   and hold +0.3 ps, still working on 18,000
                                   pins at its own sharper limits; stopped
hold repair, 15 ps in hand         7,303 hold buffers for 219 endpoints; stopped
hold repair, 5 ps in hand          1,808 hold buffers for 23 endpoints; stopped
one delay cell per endpoint within inserted 5,816 cells, and the detailed
25 ps, setup over 80 ps            router did not converge; stopped
one delay cell per endpoint within 323 cells; the router stayed at 75 markers
16 ps                              for eight rounds; stopped
================================== ==============================================

The flow's stage does the smallest of these. Each driver of a net over the
limit takes the next drive strength of its kind (scan flops included, whose
stronger twins the dont-use list otherwise keeps from repair), and a net still
over the limit once its driver has grown is split by a buffer halfway between
the driver and its far pins, in up to four rounds. A first version put that
buffer at the far pins, which left the wire before it over the limit. Then
each endpoint within 5 ps of hold at FF gets one delay cell (HB1) in front of
its pin. Only new and resized cells move in legalisation, and only their nets
are routed again.

Result
------

In the flow (``make tile_sorter-gds``, 11 minutes for the stage, the final
stage and the GDS):

====================================== ============ ============
figure                                 route 14     with the ECO
====================================== ============ ============
cells resized or added for slew        .            26
delay cells added for hold             .            23
router markers at the end              0            0
setup WNS at SS, stage extraction (ps) +9.2         +9.2
hold WNS at FF, stage extraction (ps)  -0.0         +5.4
pins over the slew limit, stage        44           5 (up to 325 ps)
sign-off slack                         hold -3.1    met
sign-off slew, pins over at SS         25           1 (322.4 ps)
sign-off LVS                           pass         pass
====================================== ============ ============

The sign-off figures of the second column come from an ``--only
slack,electrical,routing,lvs`` run in a folder of its own, stopped in its
routing check once the others had reported. The last pin over the slew limit
(``load_slew3203/A``) was not over it on the route stage's extraction and
first shows on the ECO stage's own, so the ECO's changes around it moved it
there; the stage does not extract and repair a second time. Flat timing across both levels read the AXI inputs 15.7 ps worse
than the top does (flat timing record), and the 5 ps window does not reach
those; the wider windows that would have did not route.

Passes, and setup by threshold
------------------------------

The stage now runs in passes (``ECO_PASS``), each a session of its own that
reads the last one's extraction: a pass repairs what that extraction shows
over the slew limit, reroutes the changed nets and extracts again, and a
pass that finds nothing writes no database, so the last one that did becomes
the stage's. Hold is repaired in the first pass only.

On the window-32 top of 148 rows with the chains by leaf (route 18), the
first pass took 12 pins over the limit back under it (four drivers), the
second mended the one pin that the first pass's rerouting had put over, and
the third found nothing. The sign-off's electrical check then passed on that
top with nothing over any limit (``--only slack,electrical`` in a folder of
its own), so the pending row for it went.

The same run read setup 13.4 ps short at five endpoints, where the route
stage's extraction had read -9.3 ps at one of them and +0.3 ps at the worst::

  fail setup/func/SS: -0.013411 ns (at least 0), axi_arready to
  u_axi_master.u_ar_gate.u_icg/ENA; 5 of 33735 endpoints miss

The stage now also gives every cell on the worst path of each endpoint
within a margin of setup the next lower threshold of the same size, which
keeps every pin and wire where it was:

========================================= ============= ============= =============
figure                                    route 18      20 ps, Vt     30 ps, Vt and
                                                                      drive
========================================= ============= ============= =============
cells changed                             .             102           400
setup WNS, stage extraction (ps)          -9.3          +2.0          -25.0
setup WNS, sign-off (ps)                  -13.4         -12.3         not run
endpoints missing at sign-off             5             2             not run
========================================= ============= ============= =============

Stronger drives on the same paths cost up to 27 ps, because each loads the
cell before it, and were taken out again. The two endpoints left are the
address channel's and the drain's refill clock gates behind ``axi_arready``.
At sign-off their clock arrivals come out later than in the stage's
extraction, by 26 ps at the register that the port budgets count from and by
11 ps at the gates, and every cell on the path was already at the lowest
threshold. Most of the path's time was the input itself: 52 ps for the
outside driver into 16 fF of wire from the pin over slice 2 down to its
buffer in the spine, and 50 ps through that buffer at a 135 ps slew. The five
AXI handshake inputs now stand at the mouth of the channel between slices 1
and 2, with their buffers right below them (next route), and the stage's
margin is 30 ps with thresholds alone.
