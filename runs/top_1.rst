.. ===========================================================================
.. top_1.rst : first placement of the top and the stages it called for
.. ===========================================================================

=============================================
Top, first placement
=============================================

1. Run
======

``make place-top`` on the planned schedule (latency 41, RTL of commit
33eca57) with the first tile's views, four threads. The floorplan is the one of the integration notes, section 3.2.

2. Failing paths
================

Placement met timing nowhere near: the worst setup slack at the slow corner
was -542.9 ps, with a total of -68,238 ps. The worst endpoints, from the
placement report:

::

     slack ps  startpoint                                        endpoint
       -542.9  u_core_reset.sync_rst_n$_DFF_PN0_/QN              u_tile_10/rst_n
       -517.4  u_tile_7/dup_quality[74]                          u_tile_7/dup_cancel[8]
       -361.8  u_stub_route.g_channel[0].drive_word[96]$_DFF_P_/QN  u_tile_10/stb_data[114]
       -361.7  scan_in[1]                                        u_tile_0/scan_in[1]
       -327.1  u_tile_0/scan_out[1]                              scan_out[1]
       -299.3  u_tile_5/cand_data[48]                            u_mu_out.mu_data[48]$_SDFF_PP0_/D

3. Diagnosis and fix
====================

Every failing path crosses a large part of the 517 x 324 um die in one
cycle. The synchronized reset fanned out from one register to all tiles;
the stub broadcast and the muon words ran between the east strip and the
western tiles; the duplicate cancellation between vertically neighbouring
tiles crossed a tile height twice, because both tiles' pins are on their
north edges. Logic on these paths is shallow, so only registers help. The
stages of the stage table (reset registers per region, a row broadcast
stage, registered cancels, a first-slot register and a row OR stage) were
added, which moved the latency from 41 to 43 cycles. The scan ports carry
no functional data with ``scan_en`` low, so their setup is now timed only
in the shift mode.

4. After
========

The run of ``top_2.rst`` gives the figures after the change.
