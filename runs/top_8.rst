.. ===========================================================================
.. top_8.rst : the southern feeds and the duplicate exchange of lanes 3 and 4
.. ===========================================================================

===================================================================
Top, the southern feeds and the duplicate exchange of lanes 3 and 4
===================================================================

1. Run
======

Run top-6's global route after the clock tree ends with 35 tracks of
overflow at the north channel's east end, between tiles 3 and 4 (run
record "Top, global route overflow at the channel's east end"). This
record follows the two candidates that record named, the feeds of the
southern broadcast stages and the table read, to the causes found on the
way, and then builds the kept floorplan through the routed repair (run
top-8). Every trial was placed, given its clock tree and routed globally
from a clean folder on four pinned threads, on run top-6's top netlist and
tile views unless it says otherwise (2.5 to 3.5 minutes each), and judged
there. The overflow is the global router's final count after the tree
(``make grt-top``), the slack the clock tree stage's after its repair on
estimated parasitics at SS, and the hold buffers those of that repair.

2. Causes
=========

* **The southern feeds' repeaters.** Traced from each register of the
  south channel's and the south band's stages back to the stub router on
  run top-6's clock-tree database, 121 of the south channel stage's 128
  feeds and 64 of the south band stage's 128 ran west along the north
  channel and down the 2 um gap between the east SRAM pair and tiles 4
  and 5 (x = 420 to 425 um), the south band's then back east along the
  south band to its stage under tile 5. Placement's repair had put their
  repeaters on the straight path over tile 4, where there are no rows,
  and legalization moved them to the nearest rows, which were the gap's.
* **The duplicate exchange of lanes 3 and 4** runs from tile 3's pins on
  the north band (x = 356 to 395 um) to tile 4's on the south channel
  (x = 426 to 466 um), 192 bits with about four repeaters each. Its
  repeaters went to the south channel and the gap, so the exchange ran
  east along the south channel past the west end of tiles 4 and 5, where
  the exchange of lanes 5 and 6 (187 route guides) and the south
  channel's broadcast (131) already pass: on trial d15 below, 497 guides
  crossed x = 425 um there, and the overflow moved to that cut.
* **The muon collection** stood in the north channel beside the middle
  row's OR stage (x = 297 to 308 um), where the north channel's broadcast
  and the candidates of the rows' east halves pass; with the feeds gone
  from the channel's east end, that cut took the overflow next (86 tracks
  at x = 297 um on trial d2).
* **The stub links** entered at the east edge from the north channel's
  height up, so their 520 wires crossed the north channel's east end,
  under the strip, where the southern feeds now turn down.

3. Trials
=========

=====  ==================================================================  ==========  ============  ========
Trial  Change                                                              After tree  Hold buffers  Overflow
=====  ==================================================================  ==========  ============  ========
top-6  as built                                                            +23.7 ps    2,464         35
d1     the four broadcast stages in one column at the strip's west edge,   +19.3 ps    3,099         1,612
       the feeds' repeaters kept to it
d2     the southern stages at the east end of their spaces instead, the    +20.3 ps    3,485         103
       feeds' repeaters kept to their columns
d3     d2, the collection's region at a third of its density               +29.9 ps    4,587         63
d4     d2, the collection west of the middle row's OR stage                +35.2 ps    2,562         10
d5     d4, the collection's region at two thirds of its density            +30.2 ps    2,600         323
d6     d4, the southern stages at two thirds of their density              +38.6 ps    2,793         29
d7     d5 and d6                                                           +32.9 ps    3,447         14
d8     d4, the table read from lane 4 (top synthesized anew)               +20.3 ps    2,536         28
d9     d8 and d6                                                           +32.5 ps    2,543         28
d10    d9 and d5                                                           +20.0 ps    2,662         1,437
d11    d8, the southern stages at half their density                       +34.0 ps    2,451         29
d12    d9, the collection in the gap between tiles 8 and 7, at its         +28.5 ps    2,993         19
       north end
d13    d9, the collection in that gap, halfway up                          +35.2 ps    2,551         16
d14    d11 and d12                                                         +18.2 ps    3,100         17
d15    d13, the stub links entering from the strip's south edge up         +21.9 ps    2,952         12
d16    d13 with the table read from lane 3 again                           +33.5 ps    2,528         118
d17    d16 and d15                                                         +18.7 ps    2,988         14
d18    d15, the exchange of lanes 3 and 4 kept to the north channel        +20.7 ps    2,561         5
d19    d17, the exchange kept to the north channel                         +21.7 ps    4,086         4
d20    d19, the collection at the gap's north end                          +20.7 ps    2,906         873
d21    d19, the southern stages at the others' density                     +26.8 ps    2,867         73
d22    d19, the strip's region 2 um higher                                 +24.2 ps    3,056         7
d23    d19, the strip's region widened west to the strip's edge            +20.3 ps    2,980         27,309
d26    d19, supply straps on M6 every 10.8 um                              +48.6 ps    3,462         65
d27    d19, supply stripes on M5 every 10.8 um                             +18.5 ps    2,449         111
d30    d19, each SRAM's clock delay cell and buffer at its tile's clock    +31.5 ps    5,742         1
       pin
d28    d30, the OR stages of rows 0 and 1 side by side                     +27.7 ps    5,622         72
d31    d30, each lane's track ports within 10 um of its tile's track pins  +17.5 ps    5,568         83
d32    d30, the same within 15 um                                          +28.7 ps    5,824         15
d33    d30, global route without timing weights                            +31.5 ps    5,742         2
d37    d30 with BUFx12f as the SRAM's clock buffer                         +30.3 ps    5,378         3
d38    d19, a delay cell that drives a tile's leaf net becomes BUFx12f     +22.0 ps    2,810         5
       (kept: run top-8)
=====  ==================================================================  ==========  ============  ========

Trials d24 and d25 (d22 and d18 with d23's strip region) gave 19,542 and
20,263 tracks, d35 (d32 and d33) 6, and d36 (track ports within 20 um)
120.

* d1: the column at the strip's west edge (x = 441.5 um) stood in the
  south channel right where the exchange of lanes 5 and 6 and the south
  channel's broadcast pass; the south channel overflowed at x = 420 to
  450 um (M2, M4) and over tiles 4 and 5's M6 corridors.
* d2 to d7: with the southern stages at the east end, the north channel's
  east end cleared. The rest moved to the collection's west edge, and
  moving the collection west of the OR stage (d4) left 10 tracks. The
  densities of the collection's and the stages' regions move the count by
  tens to over a thousand tracks without a trend.
* d8 to d11: the table read from lane 4, whose read pins stand under the
  strip, took the north channel's count at x = 427 um from 511 to 393
  guides, but the overflow moved to the strip's south edge and the south
  channel at x = 425 um. It needs a change of the RTL, the interface
  description and a test case; lane 3 was kept when d19 matched d18.
* d12 to d17: the collection in the gap between tiles 8 and 7 cleared the
  north channel at x = 270 to 300 um; the links moved up cleared most of
  the strip's south edge. What was left lay in the south channel at
  x = 425 um, the exchange of lanes 3 and 4 arriving there.
* d18, d19: with the exchange's repeaters in the north channel, the south
  channel's cut cleared. Four single tracks were left, each one over
  capacity on one gcell edge: two in the south channel at x = 313.5 um,
  beside the track pins of tiles 6 and 7, one in the north band at
  x = 130 um and one at the strip's south edge.
* d20 to d27: the strip region widened west to its edge (d23 to d25)
  filled the space where the north channel's and north band's traffic
  turns from the strip into the rows, 20,000 tracks and more; neither the
  M5 nor the M6 supply pitch helped.
* d19, d30: routed to the end, the SRAM clock of tiles 5 and 6,
  hung on a leaf net that the tree drives with HB1xp67 to balance those
  tiles, had 419 ps of slew at SS. Moving each SRAM's delay cell and
  buffer to its tile's clock pin kept the leaf short and left 1 track
  (M6, north channel, x = 232.6 um), but clocked the tile earlier than
  its SRAM by the wire and took about 2,900 more hold buffers on the
  SRAMs' write data (d30, d37). d38 keeps the cells at the SRAM and swaps
  such a delay cell for BUFx12f instead.

4. Kept floorplan
=================

Run top-8 is trial d38, built from commit 75fbdb9: the southern stages at
the east end of their spaces at two thirds of the others' density, the
feeds' repeaters kept to the stages' columns and the exchange's to the
north channel between the two tiles' pins (``flow/tmc_top/feeds.tcl``,
before the placement's legalization), the collection in the gap between
tiles 8 and 7 halfway up, the links from the strip's south edge up, and
the delay-cell leaves of the tiles swapped for BUFx12f. Its global route
after the tree ends with 5 tracks of overflow (M2 0, M3 1, M4 3, M5 0,
M6 1, against 35 on run top-6), so ``make grt-top`` still stops
``make signoff`` there. The route guides across the cuts of run top-6's
overflow now read:

===============================================  ========  =========
Route guides after the tree (horizontal layers)  top-6     top-8
===============================================  ========  =========
north channel, x = 427.2 um                      586       526
north channel, x = 232 um                        --        517
south channel, x = 425 um                        --        452
===============================================  ========  =========

(On trial d15 the south channel's cut at x = 425 um carried 497.) The
placement checks count the nets across each space every 40 um; on run
top-8 the fullest cut is the north channel at x = 440 um, 481 nets
against 617 usable tracks (78%; 509 on run top-6), and no other cut
passes 77%. The track budget of the design review's finding R-1 (at most
90% of the usable tracks at every cut) therefore holds at placement; the
router's own count after the tree still leaves single tracks over the
margin on five gcell edges: three vertical ones at the strip's south edge
(x = 486 to 491 um), where both southern stages' feeds turn down, one in
the north channel at x = 416 um, in the exchange's column, and one in the
north band at x = 81.5 um.

From trial d2 on, the router ended each trial near zero with every
overflowed gcell edge over its margin but not over its raw tracks; the
last few tracks moved with every change, as in the earlier record. Zero
with a margin needs the north channel at x = 232 um and the south channel
beside the track pins of tiles 6 and 7 relieved, which the trials here
did not do without overflow elsewhere.

5. Routed layout
================

Run top-8 was built from an empty build folder in a clean checkout of
commit 75fbdb9 (``make signoff`` on four pinned threads a level): the
tile's layout came out identical to run tile-5's (same DEF), the top's
netlist identical to run top-6's, and the top's global route after the
tree identical to trial d38's (same route guides), 5 tracks of overflow,
where ``make signoff`` stopped (``grt-top``, 246 s from the empty
folder). The top was then taken on with ``ALLOW_OVERFLOW=1`` through the
later commits, which change the final stage only (0dce0fe).

=========================================  ===============================
Step                                       Result
=========================================  ===============================
detailed route                             0 violations
routed repair, first call (with margin)    from setup -45.0 ps, hold -1.9
                                           ps to +0.5 ps and +4.9 ps
routed repair, second call                 setup +5.4 ps, hold +10.0 ps
                                           (with the margin)
cells changed by the routed repair         61 added, 136 resized, none
                                           removed: 0.6% of 32,465
slew touch-up (new stage)                  no net over a limit
clock slew touch-up                        worst register clock pin
                                           38.6 ps, none over 50 ps
hold touch-up                              183 ends (scan-in hops and the
                                           65 muon outputs), 183 delay
                                           cells; worst 10.0 to 15.0 ps
final views                                setup +20.5 ps at SS, hold
                                           +15.0 ps at FF
flat timing, func                          setup +13.6 ps at SS, hold
                                           +13.3 ps at FF
flat timing, shift                         setup +119.5 ps at SS, hold
                                           +13.3 ps at FF
=========================================  ===============================

The routed repair's margin is the one that trial c35 of the earlier record
tried on the tile pins: in its session only, the tiles' clock pins and the
clock pins of the lane and stub port registers take 35 ps more setup
uncertainty (``tools/eco_top.tcl``). On trial d30, routed without it, the
flat timing missed setup at SS by 28.9 ps on the ``trk_sof`` paths into
the lane port registers: their input budget counts from the mean clock
arrival, which in flat timing lies among the tiles' registers, later than
among the top's own. With it, the flat setup was +6.0 ps on that trial and
+13.6 ps on run top-8. The same offset read the other way on the muon
outputs: on trial d38 they met hold at FF by +32.1 ps in the top's own
timing but missed it by 1.1 ps flat, so the final hold touch-up now keeps
40 ps on output ports (``tools/hold_fix.tcl``); 10 ps, tried first, caught
none of them.

A net that a driver sized for a shorter wire took over the tiles was left
over its slew limit on trial d30 (the fork inverter of one south
channel feed, 323 ps at SS against 320, and two repeater pairs in the
north band, up to 379 ps); the routed repair did not mend them. The new
final-stage script ``tools/slew_fix.tcl`` buffers such nets at their
driver and, if still over, halfway along; on trial d30 it cleared all
three in two rounds, and on run top-8 it found none.

6. Sign-off
===========

The sign-off command read run top-8's build at commit 0dce0fe. The tile's
run (``signoff run signoff/tmc_tile.toml -j 4``, written to another
folder and then moved to ``build/signoff/tmc_tile``, where the top's
``levels`` check looks for it) gave SIGNOFF PASS, 28 checks, with the same
figures as run tile-5's sign-off at commit 4c4d235 to the last digit. The
top's first run with ``--record`` found the copy of run tile-5's sign-off
folder that stood there before, which had judged the GDS of the earlier
build (same DEF, another GDS header), so ``levels`` failed and the tiles'
power was left out (78.9 mW); the top's run that counts is the next one:

::

    signoff run signoff/tmc_top.toml --out build/signoff/tmc_top -j 12 --record

    PASS  slack        42 of 42 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  power        4 of 4 items passed, 453 s
            note: each tmc_tile counts with the 3.751 mW of its own run
    PASS  ir           2 of 2 items passed, 706 s
    PASS  lvs          7 of 7 items passed, 759 s
    PASS  clocks       16 of 16 items passed, 876 s
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 2308 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===============================
Figure                                 Run top-8 sign-off
=====================================  ===============================
setup at SS                            +28.7 ps
hold at FF                             +4.4 ps
clock slew at TT (at most 60 ps)       38.5 ps
clock skew, latency                    59.9 ps, 631.4 ps
IR drop, VDD and VSS                   0.97%, 0.90% (sums with the
                                       tile's 1.23%, 1.15%)
power                                  123.9 mW
mutants                                96.7% and 95.0%
coverage, lines and branches           99.9% and 98.9%
cells placed                           32,709
=====================================  ===============================

Both levels were then signed off again with the release bars, which also
compare the run's figures with the record (``signoff run --release``,
``build/signoff/tmc_tile_release`` and ``build/signoff/tmc_top_release``):
``SIGNOFF PASS tmc_tile: 28 passed`` and ``SIGNOFF PASS tmc_top: 30
passed``, the top's ``record`` check 19 of 19.

7. What stays open
==================

* The global route after the tree ends with 5 tracks of overflow, so
  ``make signoff`` from an empty folder stops at ``grt-top``; the layout
  here was routed on with ``ALLOW_OVERFLOW=1``.
* The flat timing is met through the routed repair's and the hold
  touch-up's margins, not by views that agree with it.
* The lane and stub port registers still take 2,552 hold cells after the
  tree (2,177 and 375), and the tree is the stock one.
