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

================================= ======================== =====================
run                               before the fix           after the fix
================================= ======================== =====================
``test=core_reset``, leads 12-24  fails at 13 to 22        not run separately
sign-off bench check              not run with the sweep   15 of 15 items pass
================================= ======================== =====================

The sign-off bench check after the fix is the function run of the top at
``build/so-final/function``, with the default sweep of -2 to 25.
