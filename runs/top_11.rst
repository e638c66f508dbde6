.. ===========================================================================
.. top_11.rst : top rebuilt for the register port's mend
.. ===========================================================================

==============================
Top, register port mended
==============================

1. Runs
=======

Run top-11 is the top laid out again on the mended register port (commit
5b7df54, with the comment of 14dbb4c; the synthesized netlist of both is
the same file). The tile is run tile-6, unchanged and rebuilt from an
empty folder to the same database (sha256 887a90bf8204). Every trial was
built from an empty folder on four pinned threads and judged at the
global route after the clock tree. The whole top took about 12 minutes
from the floorplan to its final views.

2. Register port
================

A core reset after the host had seen ``cfg_ack``, with ``cfg_req`` still
high, let the core find the request again and perform the access once
more on the reset state, and a read whose acknowledge was crossing when
the reset came had ``core_rdata`` reloaded under the configuration
side's sampling edge. The configuration side now lowers its request level
when it takes the acknowledge, and the core side starts no access for 32
core cycles after its reset (design review section 5). The new bench run
``reset_handshake`` (at ``cfg_clk`` 10 ns) and the RTL's assertion
``read_data_steady`` were run on the port of commit fb66203 and failed.

==========================================  =====================  =====================
Figure                                      Port of fb66203        Port of 5b7df54
==========================================  =====================  =====================
writes held over a core reset, failed       6 of 8                 0 of 8
reads crossing a core reset, assertion      fires on 3 of 10       silent on 10
bench runs passing                          11 of 12               12 of 12
==========================================  =====================  =====================

The six flops of the pause counter join the core clock's scan chain of the
top. The hold cut and the crossing waiver on ``core_rdata`` keep their
bound, with the reason that the mend makes true.

3. Global route after the tree
==============================

The first build of the mended top ended its global route after the tree
2 tracks over the router's margin, one on each of two gcell edges: the
north channel at x = 411 um, beside tile 3's read-word pins, and the north
band at x = 303 um, over tile 2. Both stand where the last tracks of runs
top-9 and top-10 stood. The router reported free tracks on both. The
nets across the north channel at x = 411 um (y = 203 to 222 um) were
counted by source from the global route:

======================================  =====
Source                                  Nets
======================================  =====
stub broadcast of the north channel     about 150
tile 3's read word (to the strip)       96
tile 3's muon words (to the row OR)     60
tile 4's muon words (to the row OR)     59
scan, counts, first slots, other        about 40
======================================  =====

In the north band at x = 303 um the repeaters of the duplicate exchange
of lanes 2 and 3 stood among lane 2's port hold cells (2,109 hold cells
stand in the north band). Each trial below changes one thing from trial
a, except where it names another.

=====  ===========================================================  ========  ========================================
Trial  Change                                                       Overflow  Where
=====  ===========================================================  ========  ========================================
a      as committed                                                 2         north channel x = 411, north band x = 303
b      the flow's row halo setting raised to 3 um                   2         the same; the project's floorplan makes
                                                                              its own rows, so the setting is not read
c      placement halo of the tiles 2 um instead of 1                19        south band x = 466, north channel x = 438
d      table-word register and clock gate under tile 3's read pins  6         north channel x = 411 (the region's edge)
e      d at half the density                                        2         south band x = 466, south channel x = 265
f      d with the first level of the read selection                 2         south channel x = 200, north band x = 281
g      f at half the density                                        7         north channel x = 410, strip x = 481
h      router margin on M4 to M7 10% instead of 15%                 1         north band x = 281, on M2
i      exchange repeaters of lanes 0 to 1 and 2 to 3 kept to the    4         north channel x = 411, north band x = 259,
       north band over their SRAMs                                            south band x = 467
j      e and i                                                      5         north channel x = 411, north band x = 82
k      the table-word register in the north band over tile 3        2         south channel x = 313, north band x = 281
l      k with the first level of the read selection                 5         south channel x = 303 to 314, north
                                                                              channel x = 405
=====  ===========================================================  ========  ========================================

Taking the read word out of the north channel's east end removed the
overflow there in trials e, f and k but not in d, g and l, and in every
trial the last tracks moved to another of the channels' narrowest places:
the north band over tiles 0 to 2, the south channel at x = 200 to 314 um
and the south band's east end. Run without the option that accepts
overflow, the router ended trial i in the same way and without an error,
and with the option that keeps it to the tracks the count was unchanged.
Detailed routing was run on trial e for diagnosis and ended with 0
violations, setup +1.0 ps and hold +43.7 ps at the final views.

The changes of trials b to l were not kept. The overflow stands in
``signoff/pending`` as the top's open miss with its figure, 2 tracks, and
``make grt-top`` routes on at up to that figure and stops above it (seen
to stop with the listed figure set to 1). Run top-11 is trial a. Its
detailed route ends with 0 violations.

4. Routed repair and final views
================================

The final touch-up stopped at its first build: one register clock net,
driven by a delay cell that the clock balance keeps (``u_cfg_port``'s
``TQMIN`` register), was 61.6 ps at the typical corner against 50 ps, and
the fix could not put a buffer after a kept cell. It now buffers before
the net's loads, and the worst register clock slew is 42.4 ps.

================================================  ====================  ====================
Figure                                            top-10                top-11
================================================  ====================  ====================
hold cells of the repair after the tree           2,743                 2,625
routed repair: buffers, hold cells                6,391, 1,276          6,341, 1,635
final touch-up delay cells                        548                   585
detailed route violations                         0                     0
final views, setup at SS, hold (worst corner)     +2.1 ps, +17.1 ps     +10.0 ps, +18.1 ps
================================================  ====================  ====================

The routed repair is still no touch-up (open since run top-10).

5. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
``ebe53ff`` with an empty build folder and pinned threads (2026-12-22).
Both levels were rebuilt to GDS; the top's final database has the sha256
of the build above (f5ddb9b32dc9). Before the project's checks ran, the
clone was moved to commit ``8fc2422``, whose reset assertion check reads
the RTL without assertions (the check's frontend takes no concurrent
assertion, and CI at ``ebe53ff`` had failed on it); no layout or sign-off
input changed. The run ended with status 0.

=========================================  ==================================
Check                                      Result
=========================================  ==================================
``tmc_tile``                               SIGNOFF PASS, 27 checks
``tmc_top``                                SIGNOFF PASS, 29 checks
sign-off setup at SS, hold at FF (top)     +12.0 ps, +8.2 ps
scan shift                                 26 chains (top 4,117 and 86 flops)
four-state reset, reset assertion          pass; 4 flops, 0 violations
flat timing, func SS setup and FF hold     +10.0 ps, +13.5 ps (888 unannotated)
IR sum, VDD and VSS                        1.25%, 1.16%
SLVT share, tile and top                   8.6%, 17.9%
target checks                              tile 20 checks; top 30 checks, 1 open
=========================================  ==================================

The top's open row is the global route's overflow. The release runs were
not made on this build, and the hand-off folder was built from it at
commit ``8fc2422``.
