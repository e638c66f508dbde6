.. ===========================================================================
.. trial_synthesis.rst : first synthesis and the stub-slot setting
.. ===========================================================================

=============================================
Trial synthesis and STUBS_PER_STATION
=============================================

1. Runs
=======

Both levels were synthesized at the slow corner (SS Liberty, LVT first,
RVT and SLVT allowed) with registers kept by name and polarity, the flop
without a scan twin barred and the RTL's clock gates kept. The tile and the
SRAM are black boxes at the top. The flow's runs are ``make synth-tile`` and
``make synth-top`` at commit 41c5501. The sweep of ``STUBS_PER_STATION``
was made on private copies of the package with the same libraries and a
plain clock constraint.

2. Sizing parameter
===================

The tile's cell count at each setting is given below (959.6 ps clock, cells
and registers from the synthesis report).

====================  ======  =========  ===================
STUBS_PER_STATION     Cells   Registers  Against 24,000
====================  ======  =========  ===================
2                     20,581  7,295      -14.2%
3                     23,325  7,723      -2.8%
4                     25,959  8,155      +8.2%
====================  ======  =========  ===================

``STUBS_PER_STATION`` stays at 3, the setting nearest the estimate. The
flow's own synthesis of the committed RTL gives 22,205 cells and 7,805
registers, 3,913.7 um2, with an estimated slack of +4 ps (the flow's
synthesis buffers fewer high-fanout nets than the sweep did).

3. Cells by unit
================

The tile's cells by unit, from the flow's synthesis, are given below.

==================  ======
Unit                Cells
==================  ======
``cand_buf``        7,003
``prop``            3,351
``iso``             2,447
``match``           2,225
``stub_buf``        1,970
``score``           1,670
``tmc_tile`` glue   1,371
``resolve``         985
``params``          261
``trk_in``          216
``win_if``          153
clock gates         72
==================  ======

The top's own logic gives 21,745 cells and 3,327 registers (estimated slack
+2 ps), against the estimate of 16,000. The flow keeps the pair units inside
the top's own count, so ``dedup`` was synthesized alone as well: 924 cells a
unit, about 11,100 for the 12, which is the price of the complete S x S
comparison (design review DR-2). The other units are ``stub_route`` 5,393,
``cfg_port`` 1,918, ``lane_in`` 1,208, ``mu_out`` 382 and ``stub_rx`` 216.

4. Outcome
==========

Both levels are within the sign-off allowance (1.5 times the planned-size
setting: 72,000 for the tile, 48,000 for the top). The top is 36% over its
estimate, almost all of it in the pair units; the estimate is not a limit,
and the comparison count is fixed by the specification.
