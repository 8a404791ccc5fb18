APB read cut by a core reset
============================

The core-reset run sweeps a four-cycle core reset across an APB read of ID,
starting it from 2 cycles before PSEL to 25 cycles after. With the reset 13 to
22 cycles after PSEL, the read ended without PSLVERR and returned 0::

  BENCH FAIL [6804000] read of ID without PSLVERR returned 00000000, after:
  reset 12 cycles after PSEL: PSLVERR 1 data 00000000

Cause
-----

The core had already performed the read and raised its acknowledge. The reset
then cleared the response register in the core domain while the acknowledge
was still passing the synchroniser to the APB side, which took the cleared
response as the answer. The APB side's own view of the core reset arrives two
``pclk`` cycles later, too late to turn the answer into PSLVERR.

Fix
---

The response register has no reset: an answer that is on its way keeps its
data, and an access that starts while the core is down still ends with
PSLVERR. The sweep now covers leads of -2 to 25 cycles by default.

=========================== ==================== ===================
run                         before               after
=========================== ==================== ===================
``test=core_reset``, leads  fails at 13 to 22    passes, -2 to 25
sign-off bench check        13 of 13 on -2 to 11 15 of 15 on -2 to 25
=========================== ==================== ===================
