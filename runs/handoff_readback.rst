Hand-off views read back, window-64 databases
=============================================

This run was made on the window-64 databases, before the rebuild at a window
of 32: the slice of slice sign-off run 5 and the top of top sign-off run 4
(route 14 with the ECO stage). We copied their final databases, GDS, netlists
and SPEF into a build folder and ran ``make handoff`` with the layout stages
held old (``make -o``), so only the views, the typical SPEF and the SDC were
made. Both levels took 2 minutes on 4 threads. The slice's views came out
byte for byte equal to those in the window-64 build folder. The typical
SPEF, extracted again from each final database, came out equal to
``final.spef`` at both levels, because the kit's extraction rules hold one
process corner. The rule now requires that, and with one name changed in the
slice's ``final.spef`` it stopped as it should::

  handoff: build/bin_slice/final.spef is not the extraction of build/bin_slice/final.odb

The SDC check passes on the handed-off SDC of both modes (930 commands at the
slice, 6,740 at the top). On the project's own top constraints it fails, as
it should::

  plain_sdc: constraints/tile_sorter.func.sdc:28: source is no SDC command
  plain_sdc: constraints/tile_sorter.func.sdc:29: [at_mean_arrival] is no SDC query
  plain_sdc: FAIL, 15 commands need more than SDC

Read-back
---------

We read the top back as an integrator would, with OpenSTA's ``sta`` and no
project script (``scripts/handoff_readback.tcl``, ``CORNER`` slow, typical or
fast). The session takes the kit's Liberty of one corner, the SRAM views, the
slice's handed-off Liberty of that corner and the top's handed-off netlist,
SPEF and functional SDC. It never loads the sign-off's procedures, and the SDC
reads without a warning. 64 drivers have no parasitics, all of them unloaded
full-adder ``CON`` outputs. We then ran the same sessions with the
sign-off's SPEF of the same layout in place of the handed-off one
(``TOP_SPEF``).

==================== ================== ================= ===================
slack (ps), func     top sign-off run 4 read-back         read-back with the
                                        (hand-off SPEF)   sign-off's SPEF
==================== ================== ================= ===================
setup at SS          +23.7              +10.7             +23.7
hold at SS           +15.5              +18.1             +16.5
hold at FF           +0.6               +2.0              +1.7
setup at TT          +138.0             +143.6            +135.7
hold at TT           +9.0               +11.0             +9.7
setup at FF          +183.5             +190.3            +183.1
==================== ================== ================= ===================

The worst setup path is the same in every session, from
``u_axi_master.pick_slice[0]`` to ``u_axi_master.axi_awaddr[36]``. At SS the
read-back gives::

  501.14  501.14   clock network delay (propagated)
         1336.83   data arrival time
  433.70 1376.70   clock network delay (propagated)
           10.66   slack (MET)

The sign-off's report has the launch clock at 517.6 ps and the data arriving
at 1342.9 ps, so its data path is 10.4 ps shorter and its clock about 17 ps
later. The difference is in the extraction. The flow's SPEF has 301.4 pF of
wire capacitance on 71,824 nets and the sign-off's has 280.0 pF on 71,597.
The flow's parasitics also bring the clock to the top's registers earlier,
with a mean arrival of 461.2 ps at SS against 479.9 ps in the sign-off and
298.8 against 316.3 ps at FF. When the sign-off's SPEF is read instead,
setup at SS matches the sign-off to 0.1 ps. The handed-off SPEF therefore
costs 13 ps of setup at SS against the sign-off.

The hold differences that remain with the sign-off's SPEF (+1.0 ps at SS,
+1.1 ps at FF) come from the reference pin. The handed-off SDC counts every
``clk`` port budget from one register clock pin,
``u_entry_xbar.valid0[16]$_DFF_P_/CLK``, which the sign-off's procedure chose in a session
with both the slow and the fast corner. The sign-off chooses one per corner
(``u_entry_xbar.g_queue[16].entry1[61]$_DFF_P_/CLK`` at FF), and that pin
arrives 1.0 ps earlier at FF. The worst hold paths are the AXI read data
inputs into ``u_axi_master.refill_data``, whose minimum input delay of 0
counts from that pin, so the handed-off SDC reads them about 1 ps better than
the sign-off. With the handed-off SPEF, hold at FF reads +2.0 ps against the
sign-off's +0.6 ps.

In shift mode the read-back gives setup +4,233.1 ps at SS (sign-off
+4,256.6 ps), and hold +38.1 ps at SS and +5.6 ps at FF. The sign-off's shift
hold figures equal its functional ones and name the same AXI read data paths
into the flip-flops' D pins, which the read-back does not time with
``scan_en`` held at 1. We have not traced that difference.

Not checked
-----------

- The handed-off GDS and LEF were only read (the LEF into OpenROAD, 656.64 x
  233.28 um with 2,245 pins). They were not placed at a level above or run
  through DRC.
- The top's own Liberty views were read (2,280 pins each) but not compared
  with the read-back timing.
- The slice's handed-off SDC and SPEF were not timed by themselves.
- Nothing here ran on the window-32 databases, and the read-back is not a CI
  test.
