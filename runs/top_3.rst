.. ===========================================================================
.. top_3.rst : top with the region changes and the second tile's views
.. ===========================================================================

=============================================
Top, third placement and clock tree
=============================================

1. Run
======

``make cts-top TOP_INPUTS=`` at commit 83db2c8: the placement regions of
the congestion record with the second tile's views (85.704 x 92.376 um),
four threads, on the synthesized top of the latency-43 RTL. The die is
520.56 x 326.16 um.

2. Results
==========

The figures of each stage are given below (slow corner).

======================  ============================================================
Stage                   Result
======================  ============================================================
placement               47,336 cells (taps excluded), 4,800 registers;
                        worst setup -221.6 ps before the tree and its repair
global route            164,846 tracks of overflow; 8.9% of the die above capacity
clock tree              latency 237.4 to 485.3 ps, skew 247.9 ps at the top's registers
repair after the tree   setup +22.3 ps; hold +15.0 ps with 5,705 hold buffers
======================  ============================================================

The worst setup endpoint before the tree is the parameter bus into the
farthest tile (``u_cfg_port.par_wdata[10]`` to ``u_tile_11/par_wdata[10]``,
-221.6 ps), which the repair after the tree closes by buffering.

The nets crossing each cut of the row channels after placement are given
below.

=============  =====  =====  =====  =====  =====
Channel        42.9   170.7  268.4  396.2  438.5
=============  =====  =====  =====  =====  =====
north          391    378    510    512    669
south          310    452    659    473    684
=============  =====  =====  =====  =====  =====

3. Open
=======

Routing was not run: the overflow remains (design review DR-3). The skew
of the top's own tree stays at about 250 ps.
