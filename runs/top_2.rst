.. ===========================================================================
.. top_2.rst : top with the added stages, placed and clock tree built
.. ===========================================================================

=============================================
Top, second placement and clock tree
=============================================

1. Run
======

``make cts-top`` at commit de2f05b (latency 43) with the second tile's
views (85.704 x 92.376 um), four threads. The die is 520.56 x 326.16 um.

2. Results
==========

The figures of each stage are given below (slow corner).

======================  ============================================================
Stage                   Result
======================  ============================================================
placement               47,606 cells (taps excluded), 4,800 registers;
                        worst setup -373.4 ps before the tree and its repair
clock tree              latency 232.6 to 473.1 ps, skew 240.5 ps at the top's registers
repair after the tree   setup -555.8 ps at the start, +24.3 ps at the end;
                        hold -51.3 ps at the start, +15.0 ps with 5,637 hold buffers
global route            overflow in both row channels (integration notes, 3.3)
======================  ============================================================

The worst setup endpoint before the tree is the registered cancel of the
pair units (``u_tile_0/dup_quality[2]`` to ``u_dedup_11.cancel_b[0]``,
-373.4 ps), which the repair after the tree closes by sizing and
buffering. The worst hold endpoints were the SRAM read data into the tiles
(``u_tile_11/win_rdata[123]``, -51.3 ps).

3. Open
=======

Global routing overflows (design review DR-3), so detailed routing, the
final views and the top's sign-off were not run. The skew of the top's own
tree (240 ps) is above what sign-off allows at port registers (5% of the
period or 30 ps) and is open too.
