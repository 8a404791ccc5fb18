AXI master drain-read order, unit testbench
===========================================

The AXI master holds ``drain_read_after_writes``, a concurrent assertion on
its own state. In every cycle with ``arvalid_held`` high the write buffer must
be empty (``held == 0``), no write may wait for its response
(``outstanding == 0``), and neither AWVALID nor WVALID may be held. In the
whole design this follows from the drain starting only after FLUSH is done.
The system testbench never issues a read that overlaps a write, even on the
sign-off mutants, so it had never seen the assertion fail.

We added a unit testbench (``tests/axi_master/drain_order_tb.sv``) that
instantiates ``axi_master`` alone, with its clock gates on the kit's ICG
model. It holds ``rst`` high and ``rst_n`` low for 8 cycles, which arms the
master's ``checks_armed`` (four cycles of reset are needed), and raises
``enable`` one cycle after the release. Inputs are driven on the falling edge
of a 1 ns clock. ``spill_ready``, ``chunk_tokens`` and ``scan_en`` are tied
low, and every response is OKAY.

============ ===================================================================
case         stimulus
============ ===================================================================
``ordered``  One chunk (offset ``18'h00283``, keep ``4'b0101``) with AWREADY and
             WREADY high, one BVALID, then a refill request (offset
             ``18'h00101``, length 3) once ``idle`` is high, and one read beat.
             The testbench checks the AW address, W data and strobes, the AR
             address and length, the refill data and the order of B and AR.
``overtake`` The same chunk with AWREADY and WREADY held low, then the refill
             request as soon as AWVALID is up, with ARREADY high.
============ ===================================================================

``make axi-master-unit`` (in ``tests/axi_master/unit.mk``) runs both cases
with the simulator of the make include and passes only when ``ordered``
exits 0 with its PASS line and no report of the assertion, and ``overtake``
exits non-zero with the assertion's scope in its log and no FAIL line of the
testbench. The fragment is not yet included by the Makefile, so it was run as
``make -f Makefile -f tests/axi_master/unit.mk axi-master-unit`` with the
simulator on one thread.

Results
-------

On the RTL of commit 7724d0b, where the assertion is placed at
``rtl/axi_master.v`` line 320:

=============================== ============== ================ =====================
RTL and set-up                  ordered        overtake         ``axi-master-unit``
=============================== ============== ================ =====================
work tree                       PASS, exit 0   assertion fails  passes
                                               at 14.5 ns,
                                               exit 1
copy without the assertion      PASS, exit 0   exit 0, nothing  fails
                                               reported
simulator missing               exit 127       exit 127         fails
=============================== ============== ================ =====================

The ``ordered`` run prints only its PASS line::

  PASS ordered, read issued 3 cycles after the write response

In the ``overtake`` run the simulator reports a failed concurrent assertion
at ``rtl/axi_master.v:320`` with scope
``drain_order_tb.dut.drain_read_after_writes`` at 14.5 ns, the first rising
edge with ``arvalid_held`` high. The testbench then prints its own line and
the run exits 1::

  overtake: read issued at cycle 14 with AWVALID held

The same testbench was also built as the sign-off builds its bench, with
assertions on. It gives the same PASS line for ``ordered`` and stops
``overtake`` at the assertion::

  [15000] %Error: axi_master.v:320: Assertion failed in drain_order_tb.dut.drain_read_after_writes: 'assert' failed.

The ``overtake`` case fails every term of the assertion but ``held == 0``. To
see the response-count term fail by itself, a scratch copy of ``ordered``
raised the refill request together with BVALID. The write had been accepted,
so only ``outstanding`` was still 1 when ``arvalid_held`` rose, and the
assertion failed at 15.5 ns. The testbench still printed its PASS line in that
run, because its own order check counts the AR handshake, which comes a cycle
after the request. The make target rejects such a run by its exit status and
the assertion's name in the log.

Not run
-------

The target is not part of ``ci`` or the sign-off, and the system testbench
and sign-off were not run for this record. The sign-off build of the unit
testbench is not in the make target. Only the default ``DEPTH`` of 7, a single
chunk and OKAY responses were simulated. A full write buffer, ARREADY stalls,
error responses and the ``held == 0`` term on its own are not covered.
