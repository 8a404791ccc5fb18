Slice placement on the stand-in netlist
=======================================

The first pass through detailed placement ran on the stand-in netlist of the
slice (real ports, the eight macros, about 7,600 flops), since the RTL was not in
yet. It failed twice before it ran through.

Cause
-----

The placement check failed on 1,124 fixed cells that were not placed in rows
(its messages are quoted in the tool notes in ``tools/``).

These were the taps and row-end caps under the partial blockages (50% density)
that keep logic out of the macros' pin channels, where the hold buffers for the
macro inputs will go. The blockages had done their work once global placement
was over.

The same run missed setup by 151 ps, on paths from the ``rst`` port into about
7,000 register resets and the clock gates' enables. The stand-in fed the port
straight into its registers. The slice's RTL registers every input first, so this
was a fault of the stand-in alone, which was then given an input register on
``rst``.

Fix
---

The partial blockages are removed right after the first global placement and
scan stitching, before legalisation. The pin channels then hold half the density
of the rest (checked by eye on the placed picture), and the later hold repair may
use them.

=================================== ============== ==============
figure                              before         after
=================================== ============== ==============
placement check                     failed         passed
setup WNS, flow timing (ps)         -151.4         4.1
setup WNS, functional at SS (ps)    (not reached)  53.7
setup TNS, functional at SS (ps)    (not reached)  0.0
hold WNS at FF before the tree (ps) -13.1          -12.8
global placement overflow           0.099          0.099
standard-cell area (um2)            4,582          4,599
SLVT share of cells                 --             3.5%
=================================== ============== ==============

Flow timing leaves ``scan_en`` free so that shift paths get repaired too; its
worst path after the fix is the scan enable into a clock gate, which the
functional mode holds at 0.

The placed stand-in then passed the early sign-off run (lock, placement taps,
exceptions, constrained, sdc: SIGNOFF PARTIAL with no failure) and every rule of
``scripts/check_floorplan.tcl``. The check was also run once on a copy of the DEF
with bank 2 mirrored outwards and one register file moved 2 um, and failed as it
should::

  FAIL  keep_outs              443 cells inside a 2.0 um halo
  FAIL  macro_orientation      8 macros, 1 register-file pairs {bank\[2\].u_bank.u_macro faces outwards} ...
  check_floorplan: 2 rules failed

Not checked
-----------

Timing is with ideal clocks and placement parasitics. Hold is not repaired
before the clock tree. The figures are the stand-in's, not the slice's.
