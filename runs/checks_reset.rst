Control outputs after reset, in four states
===========================================

``scripts/reset_check.py`` simulates a level's RTL in four states from an
unknown start. Every input is held at 0, the resets are held for ten cycles of
the slowest clock and released, and the bench waits for clearing to end: for
``slice_ready`` in the slice (at most 400 cycles), and 300 ``clk`` cycles at
the top, the bound that the interface gives. In the next 256 ``clk`` cycles no
control output may be unknown at any falling edge. At the top an APB read of
STATUS is made in that window, and it must end with PREADY high and PSLVERR
known. Inputs at 0 leave every ready low, so a valid that holds itself until
it is taken stays unknown if it has no reset.

================ ========================================================================
level            control outputs
================ ========================================================================
bin_slice        credit_valid, spill_valid, rec_rsp_valid, append_pulse, drop_pulse,
                 flush_done, slice_ready
tile_sorter      tess0..3_ready, irq, apb_pready, apb_pslverr, axi_awvalid, axi_wvalid,
                 axi_arvalid, axi_bready, axi_rready, drain_valid
================ ========================================================================

``make bin_slice-reset-check tile_sorter-reset-check`` on the RTL of the work
tree:

=========================== ============================= ===========================
case                        result                        first failing output
=========================== ============================= ===========================
bin_slice                   pass, known from cycle 0
tile_sorter                 pass, known from cycle 0,
                            APB read in 4 ``pclk`` cycles
bin_slice, no reset on      fail                          slice_ready, never known
``tile_table.ready``
tile_sorter, no reset on    fail                          axi_awvalid, never known
``axi_master.axi_awvalid``
=========================== ============================= ===========================

The faults are planted by ``--drop-reset FILE:REGISTER``, which deletes the
register's first assignment, its reset, in a copy of the RTL (``make
checks-faults``)::

  reset_check: planted fault, removed rtl/tile_table.v:62: ready <= 1'b0;
  slice_ready           never  FAIL unknown in the window
  reset_check: slice_ready not high 400 cycles after reset
  reset_check: FAIL, bin_slice

Without its reset the clearing flag starts unknown and never leaves that state,
because ``if (~ready)`` does not take its branch on an unknown. Removing the
reset of ``sorter_regs.state`` went unseen, because its next-state logic gives
a known state from an unknown one in the first cycle after reset. Four-state
simulation cannot find such a register, and the sign-off mutants cover lost
resets as well.

The bench switches assertions off until the resets are released. At the top
they would otherwise fire 171 times in the first four ``clk`` cycles, while the
synchronised core reset is still unknown inside and ``disable iff`` does not
act. After the release, a failing assertion fails the check. A missing reset
on ``spill_buffer.credits`` shows only that way: the buffer is empty, so no
output goes unknown, but the credit-range assertion fails and the simulation
exits with an error.

``credit_class`` of the slice stays unknown after reset. It is qualified by
``credit_valid``, so it is not held to this check.
