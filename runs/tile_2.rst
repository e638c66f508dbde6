.. ===========================================================================
.. tile_2.rst : lane tile with the added pipeline stages
.. ===========================================================================

=============================================
Lane tile, second layout
=============================================

1. Run
======

``make final-tile`` at commit a169342, which moves the stub swap and the
survivor count one cycle later (stage table, stages 2 and 3). Synthesis
gives 22,420 cells, 7,884 registers and 3,943.5 um2. With the scan swap
(574.7 um2) the core is 7,530.5 um2 at 60%, 83.538 x 90.18 um, and the die
85.704 x 92.376 um. The whole flow took 5 minutes 26 seconds on four
threads.

2. Results
==========

The figures of each stage are given below (slow corner unless noted).

======================  ============================================================
Stage                   Result
======================  ============================================================
global placement        24,942 cells (taps excluded), 63.0% placed; worst setup +0.5 ps
legalization            worst setup -3.7 ps, repaired after the clock tree
global route            0 overflow
detailed route          0 violations after the last iteration
final timing            setup +16.1 ps slow, +168.8 fast; hold +34.3 ps slow, +12.7 fast
======================  ============================================================

The worst paths after global placement moved from the propagation products
to the cost product and to the isolation columns feeding the muon word:

::

     slack ps  startpoint                         endpoint
          0.5  u_match.adphi[53]$_DFF_P_/QN       u_score.s8_cost[52]$_DFF_P_/D
          4.4  u_iso.held_col[1]$_DFFE_PP_/QN     u_cand_buf.word_q[48]$_DFF_P_/D

The floorplan and scan target check passes all 16 items on the placed
tile: two chains of 3,942 flops each, no flop off a chain, 60.0% of the
core in synthesized cells.
