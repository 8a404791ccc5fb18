Top placement on the real netlist and slice views
=================================================

These are the first passes of the top through synthesis, floorplan, scan swap,
fenced global placement with the scan chains stitched through the slices, and
detailed placement with setup repair. The top's RTL was taken from the work
tree as it stood, and the slices were black boxes given by their own views.
Runs 1 to 3 used the views of the placed slice, which has no clock tree yet.
Runs 4 to 6 used views written from the slice's routed database, and the top's
RTL had moved on by then (15,885 registers instead of 15,884). Run 6 took the
RTL as it stood at 07:52 (37,506 cells with the slices), and that netlist is
equivalent to its RTL too.

Synthesis with the slices as cells of their slow view gave 37,429 cells, 15,884
of them registers, and the netlist is equivalent to the RTL with the eight
slices compared at their pins. The outline comes out 656.6 x 212.8 um, with
161.1 x 97.2 um slices, 4.03 um channels and a spine of 68 rows (18.36 um) in
runs 1 to 5, and 656.6 x 217.1 um with a spine of 84 rows (22.68 um) in run 6.

Scan
----

The stitch script of the common flow stopped on the top::

  scan stitch: u_core_reset.g_sync.u_sync.stage1$_DFF_P_ feeds no flop directly

Synthesis leaves an inverter between the two stages of a synchroniser, because
the scan flops have only a QN output. The top now has its own stitch script. It
follows a first stage through one inverter or buffer, keeps it right ahead of
the second stage, and splits the flops by the clock behind their clock gates.
Each of the 16 chains on ``clk`` takes one strip of the spine's flops, about
990, and passes through chain ``i`` of every slice in a ring (north row east,
south row west), entered where the wire is shortest, about 1.2 mm a chain.
Chain 16 takes the 83 flops on ``pclk``. Six first stages were placed.

In run 4 the top's strip was still at one end of the chain, so a chain could
end on a slice's ``scan_out``. That port path missed by 60 ps in functional
timing (250 um from ``u_slice4`` to ``scan_out[11]``). The strip is now split
so that its north run opens each chain and its south run closes it, and no
port path runs into or out of a slice.

Timing
------

Run 1 left the register block and the APB side unfenced. The fences took every
slot of the spine, so the placer put these 2,000 cells into the centre channel,
strung out over 110 um of its height::

  u_sorter_regs   290 flops  x 326.7 to 328.6 um (10% to 90%)  y 28.4 to 141.2 um

The register block's own paths and the APB crossings into it then missed by up
to 330 ps, most of it in buffers along that channel. Run 2 fenced both at the
spine's centre. Its worst path was still in the register block: the flush and
pointer compares feed both the lanes and the block, and had been fenced with
the lanes at the west end, the first unit that they fed. Run 3 leaves logic
that feeds several units free. Run 4 is the same flow on the newer RTL and the
routed slice's views.

Run 5 is run 4 with the chains opened and closed by spine flops. Its worst
paths were the AXI master's own (``buffer_full`` to ``pick_buffer``, -101 ps,
24 gates of logic) and the AXI port paths. Two things changed for run 6:

* The spine was sized for the cells as placed, not as synthesized. Repair had
  added 18% to the scan netlist's area, so the spine of 68 rows ran at 75%. It
  now has 84 rows (the utilisation over spine and channels is 54% of the placed
  cells).
* The AXI pins had stood in name order about the die's centre, 272 to 385 um
  from the west edge, while the AXI master lies from 360 um east and the drain
  unit, which takes the read data, at the east end. A first try spread them
  over both slices in name order and put ``axi_arready`` 470 um from the drain
  unit (-175 ps). They now fill the span from slice 2's east edge on every
  fourth track, read channels east-most, write channels west of them.

=============================== ======= ======= ======= ======= ======= =======
figure                          run 1   run 2   run 3   run 4   run 5   run 6
=============================== ======= ======= ======= ======= ======= =======
spine rows                      68      68      68      68      68      84
setup WNS at SS (ps)            -327.9  -129.8  -100.7  -79.1   -101.3  -3.8
setup TNS at SS (ps)            -2988   -3943   -4839   -1565   -979    -3.8
hold WNS at FF, no tree (ps)    -7.2    -7.4    -7.2    -7.5    -7.3    2.8
global placement overflow       0.097   0.099   0.099   0.099           0.099
standard-cell area (um2)        9,236   9,189   9,215   9,092   9,104   9,159
cells (slices aside)            51,487  51,253  51,512  50,397  50,474  51,041
SLVT share of cells (%)         9.8     8.8     8.5     5.6     7.1     5.9
=============================== ======= ======= ======= ======= ======= =======

Run 6's paths nearest to failing, by unit::

  unit                  under_100ps    failing   worst_ps
  (ports)                       304          0        3.2
  u_axi_master                   71          1       -3.8
  u_bin_drain                    14          0       16.5
  u_sorter_regs                   3          0       64.5

The crossings from ``pclk`` into ``u_sorter_regs`` under their 943 ps
``set_max_delay`` failed in run 1 (-20.6 ps from ``request_addr`` through the
address decode into ``drain_start``) and pass by 117 ps or more from run 2 on
(162 ps in run 6). The one failing path of run 6 is the AXI master's pick of
the next full buffer (``read_pointer`` to ``pick_buffer``, 24 gates), which has
no long wire and is for the RTL to shorten if it stays near the limit. Run 5's
placed pick path had missed by 101 ps.

The early sign-off runs on the DEFs of runs 5 and 6 gave SIGNOFF PARTIAL, with lock,
placement (taps), exceptions, constrained and sdc passed.

Not checked
-----------

Hold is repaired only after the clock tree. Shift-mode timing of the chains
through the slices was not run.
