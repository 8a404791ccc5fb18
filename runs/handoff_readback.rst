Hand-off views read back
========================

The hand-off views were made by ``make handoff`` in the clone of the release
run (commit 55b60d4, top sign-off run 9) from its layouts, first with one SDC
a mode and then again with the rule of commit 08f353b, which writes one SDC a
mode and corner in a session that loads that corner alone. Each took 1.5
minutes. The figures below are those of the second. The typical
SPEF, extracted again from each final database, came out equal to
``final.spef`` at both levels, as the rule requires, because the kit's
extraction rules hold one process corner. The SDC check passed on the
handed-off SDC of both modes at each corner (926 commands at the slice,
6,740 at the top).
Each check was seen to fail on a bad input on the window-64 views, with one
name changed in the slice's ``final.spef`` and on the project's own top
constraints::

  handoff: build/bin_slice/final.spef is not the extraction of build/bin_slice/final.odb
  plain_sdc: constraints/tile_sorter.func.sdc:29: [at_mean_arrival] is no SDC query
  plain_sdc: FAIL, 15 commands need more than SDC

The handed-off SDC counts the 4,312 ``clk`` port budgets from the register
nearest the mean arrival at its corner, on the flow's own extraction, and the
166 ``pclk`` budgets from ``u_apb_bridge.u_sync_clearing.stage1$_DFF_P_/CLK``:

======== =======================================================
corner   ``clk`` reference pin
======== =======================================================
slow     ``u_axi_master.g_slice[0].g_buffer[0].low[71]$_DFF_P_/CLK``
typical  ``u_entry_xbar.g_queue[27].entry1[17]$_DFF_P_/CLK``
fast     ``u_patch_sequencer.heads_patch[13]$_DFF_P_/CLK``
======== =======================================================

Read-back
---------

We read the top back as an integrator would, with OpenSTA's ``sta`` and no
project script (``scripts/handoff_readback.tcl`` with ``CORNER`` slow,
typical or fast, and ``MODE=shift`` for scan shift). A session takes the kit's
Liberty of one corner, the SRAM views, the slice's handed-off Liberty of that
corner and the top's handed-off netlist, SPEF and SDC of that corner. It never loads the
sign-off's procedures, and the SDC reads without a warning. The same sessions
ran once more with the sign-off's SPEF of the same layout in place of the
handed-off one (``TOP_SPEF``). With the handed-off SPEF 57 drivers have no
parasitics, 56 full-adder ``CON`` outputs and one ``SN`` output, none of which
drives a load. The sign-off's SPEF leaves the same 57 and 227 input ports
without parasitics, such as ``axi_bid``, ``axi_rid`` and ``apb_paddr[1:0]``.

==================== ================== ================= ===================
slack (ps), func     top sign-off run 9 read-back         read-back with the
                                        (hand-off SPEF)   sign-off's SPEF
==================== ================== ================= ===================
setup at SS          +9.7               +12.2             +6.1
hold at SS           +36.8              +37.0             +36.8
hold at FF           +9.1               +11.2             +9.1
setup at TT          +129.7             +135.8            +127.7
hold at TT           +20.7              +21.8             +20.7
setup at FF          +180.2             +194.2            +181.6
==================== ================== ================= ===================

The worst setup path at SS is the same in all three, from the input
``axi_arready`` to the enable of the refill request's clock gate in the drain
unit (``u_bin_drain.u_refill_req_gate.u_icg``). Its input delay counts from
the reference pin's late arrival. With the sign-off's SPEF that is 492.2 ps
in the read-back and 488.6 ps in the sign-off, which chooses its own pin
(``u_l2_station1.l2_out[19]$_DFF_P_/CLK`` at SS) on its own extraction. The
hand-off SDC's pin was chosen on the flow's extraction, where it lies at the
mean, and arrives 3.6 ps later on the sign-off's. That is the whole
difference at SS, and hold matches the sign-off at every corner. With the
flow's own SPEF the read-back is 2.5 ps better in setup at SS and 2.1 ps
better in hold at FF.

The first hand-off, with one SDC a mode written in a session with both
corners, held ``u_entry_xbar.g_queue[17].entry0[58]$_DFF_P_/CLK`` at every
corner and read setup +11.7 and +6.4 ps at SS (hand-off and sign-off SPEF)
and +193.6 and +178.9 ps at FF, with the same hold figures. Choosing the pin
at each corner moved setup by 0.3 to 2.7 ps and did not remove the 3.6 ps,
which comes from the extraction.

In shift mode the read-back gives setup +4,287.6 ps and hold +42.0 ps at SS,
and hold +14.9 ps at FF (sign-off +4,292.9, +36.8 and +9.1 ps). The
sign-off's shift hold figures equal its functional ones and name the same
paths, which the read-back does not time with ``scan_en`` held at 1. We have
not traced that difference.

Not checked
-----------

- The handed-off GDS and LEF were only written. They were not placed at a
  level above or run through DRC in this run (the release run's sign-off read
  the same GDS).
- The top's own Liberty views were not compared with the read-back timing.
- The slice's handed-off SDC and SPEF were not timed by themselves.
- The read-back is not a CI test.
