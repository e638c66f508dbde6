.. ===========================================================================
.. top_9.rst : the top's own clock tree
.. ===========================================================================

=============================
Top, a clock tree of its own
=============================

1. Run
======

Up to run top-8 the top's core clock came from the stock tree builder with
its default settings. It gave 642.8 ps of mean insertion at the top's
registers at SS with 58.0 ps of skew, 45.7 ps of skew across the tiles'
clock pins, and a tiles' register mean about 32 ps later than the top's
(tile pins 404.3 ps plus the tile's own 270.7 ps, against 642.8 ps). The
lane and stub port registers sat after the mean on a long branch to the
north edge and took 2,552 hold cells at FF. This record replaces that
tree by one laid out from the floorplan (``flow/tmc_top/clock_tree.tcl``,
``clock_balance.tcl``, specification section 8) and judges each step at
the global route after the tree, as run top-8's trials were: placed,
clocked and routed globally from a clean folder on four pinned threads,
on the tile of run tile-5 (rebuilt unchanged) and the committed top
netlist. The overflow is the router's final count after the tree, the
slack the clock tree stage's after its repair on estimated parasitics at
SS, and the hold buffers those of that repair (``RSZ-0032``).

2. Structure
============

The root buffer stands beside ``clk`` at the west edge. A trunk of
BUFx16f repeaters about 100 um apart runs up to the south channel and
east along it to the empty column between tiles 8 and 7, where it splits
to the north channel, the south band and the south channel's east part;
the north channel west of the column is fed up the space west of the
middle row. Each tile has a BUFx12f driver beside its clock pin on the
nearest node, and its SRAM hangs on that driver behind the delay cell and
buffer of run top-5. The top's registers hang on 17 taps beside their
nodes: five for the lane port registers along the north band, one for
the stub port registers, and one each for the clock gates and the other
registers by nearest node, the strip's on a node of its own. The tree
builder builds only the 17 leaf trees and the trees behind the 57 clock
gates.

The balance then measures, at SS on estimated wires, the mean arrival
under each tap and at each tile's registers (clock pin plus the tile's
own mean insertion, which the tile's view session now writes: 273.4 ps at
SS with derates), fixes the aim from the latest group, and puts delay
cells ahead of each tap and tile driver: the largest cell whose measured
delay fits, then one size up or down on the newest cell, then the tap or
driver's own size, until every group is within a few ps. The port taps
aim 40 ps earlier, and the tiles at the mean of the top's registers.

3. Trials
=========

=====  ====================================================================  ==========  ============  ========
Trial  Change                                                                After tree  Hold buffers  Overflow
=====  ====================================================================  ==========  ============  ========
top-8  stock tree, as built                                                  +22.0 ps    2,810         5
k1b    own tree, taps at their groups; the aim raised to the latest group    --          3,195         1,008
       every round (767 to 888 ps)
k1c    aim fixed in the first round; cell delays taken at their largest      --          2,579         2
       measured value (groups left -11 to +39 ps from the aim)
k1d    cell delays at their measured mean; the newest cell resized, then     --          2,617         6
       the tap or driver (groups within -7 to +9 ps, one tile +15)
k1f    k1d, taps beside their nodes, the strip on a node of its own fed      +23.9 ps    1,677         8
       from the south channel, port lead 30 ps, port input buffers sized
k4     k1f, stub links 5 um above the strip's south edge                     +18.1 ps    1,719         3
k5     k4, tile 4's driver and the strip fed from the south channel's        +36.2 ps    1,913         3
       spine
k6     k5, the registers in the north channel's east end on the strip's      +21.0 ps    1,861         2
       node
k7     k6, port lead 40 ps, input buffers sized in two passes                +18.7 ps    1,696         3
k8a    k7, balanced at SS and FF: each group by the mean of its two          +5.5 ps     1,782         --
       errors (groups -46 to +17 ps at SS, -8 to +26 ps at FF)
k8b    cells picked by their ratio of fast to slow delay                     +15.1 ps    1,695         --
k8c    other registers judged at SS, port taps at FF, tiles by the mean      +31.0 ps    1,595         --
       (port taps left up to 72 ps early)
k8d    k8c, a group left early may take cells again                          +34.5 ps    1,842         4
k8e    k8d, branches over 125 um bridged by repeaters in the channels        +18.4 ps    1,695         4
top-9  k8e, port taps at most 40 ps ahead of the mean at SS (first build)    --          1,773         4
=====  ====================================================================  ==========  ============  ========

* k1b: every cell whose delay came out above its estimate made its group
  the latest, and the next round raised all others to it; the aim climbed
  120 ps in eight rounds and the repair after the tree added 2,895 setup
  buffers. The aim is now set once.
* k1c, k1d: the delay cells measured well above their Liberty estimates
  (BUFx2 30 to 41 ps into a BUFx12f at SS, HB4xp67 89 to 108 ps), so the
  estimates follow the measured mean each round, and a group later than
  the aim steps its newest cell down.
* k1f: the lead halved the lane port registers' hold cells (2,176 to
  2,002 at 20 ps), but they stayed short: their clock paths share only the
  root with the budgets' reference register, and at FF the 5% derates on
  about 400 ps of unshared clock path take about 40 ps, more than the lead
  the 48 ps port-register bar leaves. Sizing each lane and stub input
  buffer for its own shortfall took the lane port hold cells to 1,131 and
  the stub port ones to 181 (1,153 buffers resized). Six of the eight
  tracks lay at the strip's south edge (x = 486 to 492 um), in the stub
  receiver's and router's bottom rows where the lower links entered.
* k3: a half-density placement blockage on the strip's bottom rows was
  refused by the detailed placer (fixed cells under it) and not pursued.
* k4: with the links 5 um higher the strip's edge cleared; the three
  tracks left were in the north channel's east end (x = 416 to 427 um),
  where tile 4's driver net and its SRAM branch ran along the channel.
* k5, k6: fed from the south channel over tile 4, the channel's east end
  cleared; the tracks left moved to the north band (x = 81.5 and 259 um,
  the exchange of lanes 0 and 1 and the band's broadcast repeaters) and
  once to the channel at x = 443 um. The router's 60 rounds in place of
  30 gave the same counts (3, 3 and 2 on k4 to k6).
* k2 (S-5): the area-goal tile (61.0% synthesized) under the k1c, k1d and
  k1f trees gave 84, 105 and 105 tracks, against 2, 6 and 8 for the
  balanced tile, with 2,700 to 2,013 hold buffers; it was not taken.
* k6 was routed to its final views with ``ALLOW_OVERFLOW=1``: setup
  +23.1 ps at SS, hold +10.4 ps at FF. Its final hold touch-up found 348
  ends under its margins, 281 of them scan-in pins of the stub stages and
  the register port under 15 ps, and 67 output ports under 40 ps; the
  stage's limit is now 500.

* k6 routed, by ``make clock-report`` on its final database: at SS the
  lane port taps lay 38 to 19 ps ahead of the mean (698.6 ps) and the
  tiles' registers 8 ps behind it; at FF the same taps lay 52 to 3 ps
  ahead of the mean (401.0 ps), the first over the 48 ps that port
  registers may lie from it, and the tiles' registers 7 ps ahead. Flat
  timing met setup at SS by +23.1 ps, as the top's own views did, but
  missed hold at FF by 12.0 ps on 85 ends, the stub port inputs against a
  tile register as the budgets' reference. The groups' paths differ in
  how much of them is wire, delay cells or a tile's own tree, and these
  scale apart between the corners: the delay cells measured 0.41 to 0.46
  of their SS delay at FF, the tiles' own trees 0.46, the trunk's wire
  more. A balance at SS alone cannot hold the FF arrivals.
* k8a, k8b: no mix of delay cells moves a group differently at the two
  corners, so two aims cannot both be met; every group judged by both
  spread the other registers over 60 ps at SS.
* k8c to k8e: judging each kind of group at the corner where it binds
  brought the other registers within -11 to +13 ps at SS, the tiles
  within about 8 ps at both corners once the long branches to tile 4 and
  the strip had repeaters (tiles 0 and 11, fed up the west side, -27 and
  -21 ps at SS), and the port taps onto their FF aim, where they then lay
  40 to 95 ps ahead of the mean at SS: the taps beside their nodes drive
  their leaf trees through 50 to 105 um of wire. The bound on how far
  ahead a port tap may lie at SS trades this against their lead at FF.

4. Kept tree
============

Run top-9 is trial k8e with the tree's nets named apart from their cells
and the port taps aimed at the mean. Its builds, each on the tile of run
tile-5 rebuilt unchanged from an empty folder at commit ``7d9f9d6``:

==========  =====================================================  ===================================
Commit      Port taps                                              Outcome
==========  =====================================================  ===================================
``d3422c9`` 20 ps ahead at FF, at most 40 ps ahead at SS           sign-off stopped: one name for a
                                                                   cell and its net, tree unextracted
``46fee2f`` the same, at most 30 ps ahead at SS                    routed lane port taps 50.1 ps from
                                                                   the mean at SS
``7d9f9d6`` the same, at most 10 ps ahead at SS                    sign-off: 3 stub port inputs 3.5 ps
                                                                   short of hold at FF
``73ebbd7`` the same, final stage only                             sign-off: lane port registers up to
                                                                   54, 55, 58 ps from the mean
``e6b948a`` on the mean at FF, at least 10 ps after it at SS       sign-off: 2 ends 2.0 and 0.9 ps
                                                                   short of hold at FF
``3ec8032`` the same, final stage only (hold touch-up at 20 ps)    kept, section 6
==========  =====================================================  ===================================

The routed, extracted arrivals of the port taps lay up to about 40 ps
earlier against the mean than the balance's estimate on placed wires, and
sign-off's own extraction another 10 to 20 ps apart from the layout's, so
a lead before the mean could not be kept within sign-off's 48 ps; the
port taps are aimed at the mean and their hold is left to the sized input
buffers and the repair.

=================================================  ========  ========
Figure                                             top-8     top-9
=================================================  ========  ========
mean insertion of the top's registers, SS          642.8 ps  708.2 ps
skew of the top's registers, SS                    58.0 ps   74.8 ps
mean arrival at the tile clock pins, SS            404.3 ps  449.1 ps
skew at the tile clock pins, SS                    45.7 ps   34.2 ps
tiles' registers against the top's mean, SS        +32 ps    +12 ps
tiles' registers against the top's mean, FF        +23 ps    +1 ps
lane port registers against the mean, SS           --        +13 ps
lane port registers against the mean, FF           --        0 ps
farthest port register from the mean, SS           --        33.4 ps
hold buffers after the tree                        2,810     2,683
of which at the lane port registers                2,176     2,140
of which at the stub port registers                361       294
lane and stub input buffers sized for hold         --        1,141
delay cells of the final hold touch-up             --        700
global route after the tree                        5 tracks  3 tracks
=================================================  ========  ========

The figures are ``make clock-report`` on the final databases (extracted
wires, no derates), the repair after the tree, the final hold touch-up
and the global route after the tree. The strip's 53 clock gates each
drive a leaf tree that the tree builder builds on its own, and these are
not balanced against each other (669 to 744 ps at SS, most of the top's
skew); the taps' own leaf trees spread their registers by 1 to 10 ps, the
stub port tap by 29 ps.

The global route after the tree ends with 3 tracks, one on each of three
gcell edges (two in the north channel at x = 416 um, one in the north band
at x = 281 um), so ``make signoff`` stops at ``grt-top`` as designed; the
layout was routed on with ``ALLOW_OVERFLOW=1`` and detailed routing left
no violation.

5. The budgets' reference register
==================================

``at_mean_arrival`` picks the register whose clock arrival lies nearest
the mean when the constraints are read. Every session of the flow read
the constraints before the parasitics, so it picked on a clock without
wire delay. With the stock tree that made little difference; on the
designed tree, whose trunk and spines are mostly wire, the final views'
reference lay about 200 ps before the mean at SS, and they read setup
-36.4 ps and hold -29.9 ps at SS on port paths that sign-off, which reads
the wires first, meets. The first sign-off of commit ``7d9f9d6`` found
three stub port inputs 3.5 ps short of hold at FF that the final hold
touch-up had not seen. The touch-up now reads the constraints again once
the wires are extracted and holds ends reached from input ports to a
margin of their own (those three read +8.4 ps in its extraction), and so
does flat timing. A later sign-off (commit ``e6b948a``) read a scan hop
between two lane port taps 2.0 ps short of hold at FF, which the layout's
extraction reads +17.7 ps, and a stub port input 0.9 ps short: the two
clock paths share only the root, and the two extractions differ by up to
about 20 ps over them. The touch-up's margins for scan-in pins and for
ends reached from input ports are now 20 ps (700 delay cells). The repair
after the tree, the routed repair and the views still read the
constraints first; that is open.

6. Sign-off
===========

``make signoff ALLOW_OVERFLOW=1 SIGNOFF_ARGS=--record`` on the build of
commit ``3ec8032`` (2026-12-21) judged the two levels side by side:

==========  ================  =========================================================
Level       Verdict           Figures
==========  ================  =========================================================
tmc_tile    SIGNOFF PASS      27 checks; setup +5.3 ps at SS, hold +12.9 ps at FF
tmc_top     SIGNOFF FAIL      28 checks passed, levels failed; setup +13.1 ps at SS,
                              hold +3.2 ps at FF, IR 0.94% and 0.88%,
                              clock slew 31.7 ps, DRC 0 beyond the stock markers
==========  ================  =========================================================

The top's check of its levels found no run of the tile's own on the
tile's GDS, because the tile's run was still going when the top's began;
run alone afterwards (``signoff run signoff/tmc_top.toml --only levels``)
it passed, and ``make signoff`` now judges the tile first. The project's
own checks of that run passed: scan shift through every chain, reset
from X, reset assertion, flat timing (func SS setup +24.1 ps, FF hold
+9.3 ps), IR sum (VDD 1.19%, VSS 1.13%) and both target checks, the
tile's utilization listed open. What was not run: the routed repair's
35 ps margin was not taken back, and the views were not made again after
the fix of the constraints' reading order.

``signoff run --release`` on the same build afterwards (2026-12-21):
``tmc_tile`` SIGNOFF PASS, 28 checks; ``tmc_top`` SIGNOFF FAIL on its
record check alone, 29 checks passed: the ``make signoff`` run had
recorded the top's power as 79.5 mW while the tile's own run, which gives
each tile's power, had not yet ended, and the release run reads
124.5 mW. Its check of levels passed. The record was not written again.
