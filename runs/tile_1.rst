.. ===========================================================================
.. tile_1.rst : first layout of the lane tile
.. ===========================================================================

=============================================
Lane tile, first layout
=============================================

1. Run
======

``make final-tile`` at commit 41c5501 of the RTL, four threads: synthesis,
floorplan, scan swap, placement with the chains stitched, clock tree,
routing, and timing views at three corners. The core is sized for 60% of
the synthesized cells with the scan flops swapped in (3,913.7 + 569 um2
over 0.60), 90.18 um high for the 84 um SRAM beside it, which gives a die
of 85.08 x 92.376 um.

2. Results
==========

The figures of each stage are given below (slow corner unless noted).

======================  ============================================================
Stage                   Result
======================  ============================================================
global placement        24,692 cells (taps excluded), 63.1% placed; worst setup +1.7 ps
legalization            worst setup -2.1 ps, repaired after the clock tree
clock tree              latency 260 to 281 ps, skew 21 ps; 2,196 hold buffers
global route            0 overflow; tightest gcell 96% of what routing can fill
detailed route          0 violations, 167.6 mm of wire
final timing            setup +15.2 ps slow, +118.1 typical, +167.8 fast;
                        hold +34.8 ps slow, +22.9 typical, +12.3 fast
final cells             27,867 (SLVT 5.7%)
======================  ============================================================

The worst paths after global placement, from the placement report:

::

     slack ps  startpoint                                endpoint
          1.7  u_prop.s4_z0[2]$_DFF_P_/QN                u_prop.s5_zterm[40]$_DFF_P_/D
          8.8  u_params.g_coef[1].kphi_q[1]$_DFF_P_/QN   u_prop.s5_bend[29]$_DFF_P_/D
         15.6  u_prop.pred_phi[0]$_DFF_P_/QN             u_match.in_window[2]$_DFF_P_/D

The two products of the propagation stage bind, as planned. The
prediction-to-comparator paths, the fanout risk of the plan, have 15.6 ps
to spare, so no prediction register was cloned (see the clone record in
the integration notes).

A sign-off run of the slack, clocks, electrical, grid, power and IR-drop
checks on this layout passed (setup +18.6 ps, hold +12.4 ps, 3.71 mW,
IR drop 0.19% against the tile's 1%). Routing, antenna, DRC and LVS were
not run on it.

3. What followed
================

Ordering the chains by location alone first needed 5,318 hold buffers and
ran out of them, because neighbouring flops sat on different clock-gate
branches. The stitch now walks one clock branch at a time, which cut the
hold buffers to 2,196 and the utilization after the clock tree from 70.8%
to 66.7%.
