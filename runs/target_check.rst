.. ===========================================================================
.. target_check.rst : the floorplan and scan target check on bad inputs
.. ===========================================================================

=============================================
Target check on bad inputs
=============================================

The target check (``scripts/check_targets.sh``) was run on the placed tile
and on a copy of its DEF with one pin moved. Its first runs also failed on
the real tile, for two faults of the check itself, which were fixed.

1. Runs
=======

The runs and their outcome are given below.

===========================================  ==============================================  ========
Input                                        Lines that failed                               Exit
===========================================  ==============================================  ========
placed tile of commit 41c5501                utilization 63.1% (placed cells counted)        1
same, chain walk through repair buffers      chain 0 and chain 1 ended early                 1
placed tile of commit a169342                chain 1 ended at ``win_wdata[100]``             1
same, after the fixes below                  none (16 of 16 passed)                          0
copy with ``trk_data[5]`` on the south edge  ``pins trk_*``: ``trk_data[5]:south``           1
===========================================  ==============================================  ========

2. Fixes
========

The target for utilization is the floorplan's, so the check counts the
synthesized cells over the core and reports the placed figure beside it.
The chain walk followed the last buffer on a scan output's net, which led
into functional logic; it now searches every buffer and inverter, up to
sixteen deep (the top's long chain links carry up to 13), for the next scan
input. It also stopped at any output port on
the way, and a scan output that also drives ``win_wdata[100]`` ended the
chain there; only a ``scan_out`` port now ends a chain.

3. SLVT share
=============

The SLVT share (``scripts/vt_share.py``, limit 32% of the standard cells at
each level, fill, taps and macros left out) was run on the routed tile of
commit a169342, on the placed top of commit de2f05b, and on a copy of the
tile's DEF with every RVT cell renamed to its SLVT twin.

===========================================  ================================================  ====
Input                                        Result                                            Exit
===========================================  ================================================  ====
routed tile                                  27,959 cells: RVT 78.2%, LVT 15.5%, SLVT 6.3%     0
placed top (tiles as macros)                 47,855 cells: RVT 71.2%, LVT 16.2%, SLVT 12.6%    0
tile copy with RVT renamed to SLVT           SLVT 84.5%, above 32%                             1
===========================================  ================================================  ====

4. Top
======

On the placed top of run top-3 the check first failed all twelve lane
rows, because it looked for the SRAMs under their wrapper names
(``u_ram_k``) where the layout names the macro ``u_ram_k.u_ram``, and
chain 24 after 280 flops, where a link from the register port to a pair
unit runs through more than four repair buffers. With both fixed, all 30
items pass: pin sides, outline 520.56 x 326.16 um (1.596), the keep-out
empty and blocked on M1 to M7, every lane's tile and SRAM in its ring slot
and orientation with a 4.04 or 4.23 um gap, the widest channel 11.93 um,
and the top's own chains of 4,653 flops on ``clk`` and 84 on ``cfg_clk``.

5. Both-edge pins and the mirrored middle row
=============================================

With the tile's pins on both long edges, the check holds each pin group to
its edge, the stub words by word (words 0 to 3 north, 4 to 7 south), and
the middle row's tiles and SRAMs to MX and R180. On a copy of the placed
tile's DEF with ``stb_data[5]`` moved to the south edge it failed that item
(``1 elsewhere {stb_data[5]:south}``, 18 checks, 1 failed); on the placed
tile of commit 2c25869 all 18 items pass.

On the placed top of run top-4 the chain items first failed (one chain of
26 flops found, 4,455 flops off any chain), because the placement's repair,
which may now use the platform's hold buffer cells, had put one on a chain
link and the check followed only BUF and INV cells. With hold buffers
followed too, all 30 items pass, with chains of 4,397 flops on ``clk`` and
84 on ``cfg_clk``. The SLVT share of the final layouts is 6.3% in the tile
(28,041 cells, tile-3) and 12.1% at the top (52,144 cells, top-4).
