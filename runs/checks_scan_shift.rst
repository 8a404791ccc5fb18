Scan shift through the placed slice
===================================

``scripts/scan_shift.py`` traces every chain from ``scan_in`` to ``scan_out``
in a gate-level netlist, through the buffers and inverters that repair puts on
the links, and counts its flops and inversions. Every SDFH flop drives its
chain from QN, so a chain inverts once per flop. The script then runs the
simulator in four states on the netlist with the kit's cell models, holds
``scan_en`` high, shifts a random pattern into all chains at once and finds
the cycle and the polarity at which it comes out. A chain passes when the
pattern comes out whole after exactly as many cycles as the chain has flops,
with the polarity of the trace, and every scan flop is on one chain.

The netlist was written from ``build/bin_slice/5_placed.odb`` (placed, 30,820
cells, 11,765 scan flops) by ``make bin_slice-scan-shift``.

=========================== ================== =================================
case                        chains             result
=========================== ================== =================================
placed slice                16 of 16 pass      735 or 736 flops each, 864 cycles
chain 5 cut (planted)       15 of 16 pass      chain 5 fails, 368 flops off chains
=========================== ================== =================================

Lines from the good run::

  chain  traced inverts  measured  result
      0     735     yes       735  pass
      1     736      no       736  pass
  scan flops 11765, on chains 11765, off chains 0, on two chains 0
  scan_shift: PASS, 16 chains of 735 to 736 flops, 864 shift cycles

The fault is planted by ``--cut-chain 5``, which leaves the SI pin of the
middle flop of chain 5 open in a copy of the netlist (``make checks-faults``)::

  scan_shift: planted fault, SI of u_reorder_stage.queue[1].data[35]$_DFF_P_ left open
      5     367     yes         -  FAIL trace: open after u_reorder_stage.s5_data[49]$_DFF_P_; pattern never arrived intact (output never known)
  scan flops 11765, on chains 11397, off chains 368, on two chains 0
  scan_shift: FAIL, 1 of 16 chains

The top's chains run through the slices. The script flattens the top's netlist
with the slice's, so it follows chain N of the top into ``scan_in[N]`` of
each slice and out of its ``scan_out[N]``. That path was tried only on a small
hand-made top of two slices and two ``pclk`` flops, where all 17 chains
passed (1,470 to 1,472 flops, one inverter between the slices). The top has no
stitched netlist yet, so ``make tile_sorter-scan-shift`` is still to run.

Routed levels
-------------

``make tile_sorter-scan-shift CHECK_SOURCE=final`` on the final netlist of the
top (route 14 with the ECO stage) flattened with the routed slice's::

  scan flops 110437, on chains 110437, off chains 0, on two chains 0
  scan_shift: PASS, 17 chains of 87 to 6903 flops, 7031 shift cycles

Chains 0 to 15 hold 6,894 to 6,903 flops each, the top's own and those of
chain N in all eight slices; chain 16 holds the 87 flops on ``pclk``.
