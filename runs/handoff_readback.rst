Hand-off views read back
========================

The hand-off views were made by ``make handoff`` in the clone of the release
run (commit 47ec8ad, top sign-off run 10) from its layouts, with one SDC a
mode and corner, each written in a session that loads that corner alone. The
typical SPEF, extracted again from each final database, came out equal to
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
166 ``pclk`` budgets from ``u_apb_bridge.apb_prdata[17]$_DFF_P_/CLK``:

======== =======================================================
corner   ``clk`` reference pin
======== =======================================================
slow     ``u_l2_station0.l2_out[42]$_DFF_P_/CLK``
typical  ``u_entry_xbar.g_queue[27].entry1[43]$_DFF_P_/CLK``
fast     ``u_patch_sequencer.done[82]$_DFF_P_/CLK``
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
handed-off one (``TOP_SPEF``). With the handed-off SPEF 55 drivers have no
parasitics. The sign-off's SPEF leaves the same 55 and 227 input ports
without parasitics, such as ``axi_bid``, ``axi_rid`` and ``apb_paddr[1:0]``.

==================== =================== ================= ===================
slack (ps), func     top sign-off run 10 read-back         read-back with the
                                         (hand-off SPEF)   sign-off's SPEF
==================== =================== ================= ===================
setup at SS          +13.9               +18.0             +18.2
hold at SS           +18.5               +24.5             +20.8
hold at FF           +4.7                +11.7             +4.3
setup at TT          +135.7              +140.1            +136.3
hold at TT           +15.2               +17.7             +13.7
setup at FF          +182.2              +187.7            +181.0
==================== =================== ================= ===================

The worst setup path at SS is the same in all three, from the input
``axi_wready`` to the enable of the AXI master's output clock gate
(``u_axi_master.u_out_gate.u_icg``). Its input delay counts from the
reference pin's late arrival: 485.7 ps in the read-back with the sign-off's
SPEF and 490.0 ps in the sign-off, which chooses its own pin
(``u_entry_xbar.g_queue[29].entry0[26]$_DFF_P_/CLK`` at SS) on its own
extraction. The required times agree (1,122.4 ps), so the 4.3 ps is the
reference pin alone. Hold at FF, the figure that the slices' hold risk rests
on, comes within 0.4 ps of the sign-off with its SPEF, on the same path
(``axi_rdata[35]`` into ``u_axi_master.refill_data[35]``). With the
hand-off's own SPEF that path is no longer the worst, and hold at FF reads
+11.7 ps on a scan input in the AXI master. Why the two extractions differ
by 7 ps on that input was not traced.

The read-back of the release run at commit 55b60d4 (top sign-off run 9) gave
setup +12.2 and +6.1 ps at SS (hand-off and sign-off SPEF, sign-off +9.7) and
hold +11.2 and +9.1 ps at FF (sign-off +9.1), with the same reference pin
effect in the other direction (3.6 ps).

Its first hand-off, with one SDC a mode written in a session with both
corners, held ``u_entry_xbar.g_queue[17].entry0[58]$_DFF_P_/CLK`` at every
corner and read setup +11.7 and +6.4 ps at SS (hand-off and sign-off SPEF)
and +193.6 and +178.9 ps at FF, with the same hold figures. Choosing the pin
at each corner moved setup by 0.3 to 2.7 ps and did not remove the 3.6 ps,
which comes from the extraction.

In shift mode the read-back gives setup +4,460.6 ps and hold +31.7 ps at SS,
and hold +11.7 ps at FF (sign-off +4,466.4, +18.5 and +4.7 ps). The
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

Release 1.2: the sign-off's extraction in the flow
--------------------------------------------------

From commit 6d982f9 every routed stage, the ECO stage, the views and the
hand-off take OpenROAD's extraction of the stage's DEF with each via at the
platform's resistance, which is how the sign-off extracts. The layout tool's
own extraction gave vias no resistance, and that was the 7 ps left untraced
above. ``make handoff`` ran in the working checkout on a build whose
``final.def`` at both levels is byte-identical to that of the release run at
commit 8231298 (top sign-off run 12). Its SPEF equals the sign-off's
``parasitics/SS.spef`` of the top and ``parasitics/FF.spef`` of the slice but
for the date line, so the read-back with the sign-off's SPEF gives the same
figures as with the hand-off's. The SDC check passed on every handed-off SDC,
after a fix to the check itself: it had taken the backslash of
``set_false_path\`` for part of the command's name.

==================== =================== ================= ===================
slack (ps)           top sign-off run 12 read-back         read-back with the
                                         (hand-off SPEF)   sign-off's SPEF
==================== =================== ================= ===================
setup at SS, func    +26.9               +27.0             +27.0
hold at SS, func     +34.5               +34.5             +34.5
hold at FF, func     +6.2                +6.2              +6.2
setup at TT, func    +144.4              +143.6            +143.6
hold at TT, func     +20.6               +19.9             +19.9
setup at FF, func    +186.1              +185.7            +185.7
setup at SS, shift   +4,482.0            +4,482.0
hold at SS, shift    +34.5               +37.9
setup at FF, shift   +4,683.7            +4,726.1
hold at FF, shift    +6.2                +16.0
==================== =================== ================= ===================

In the functional mode the read-back is within 0.8 ps of the sign-off at
every corner. In shift the sign-off's hold figures again equal its functional
ones, which the read-back with ``scan_en`` held at 1 does not time, and shift
setup at FF differs by 42.4 ps. Neither difference has been traced.

The ``clk`` port budgets of the hand-off SDC count from
``g_station[0].u_spill_station.data[96]$_DFF_P_/CLK`` at SS,
``u_slice_link7.spill_chunk_stage[3]$_DFF_P_/CLK`` at TT and
``u_axi_master.g_entry[5].data[232]$_DFF_P_/CLK`` at FF, and the ``pclk``
budgets from ``u_apb_bridge.u_sync_clearing.stage1$_DFF_P_/CLK``.
