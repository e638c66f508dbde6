.. ===========================================================================
.. top_6.rst : top routability, placement timing and the duplicate check
.. ===========================================================================

=============================================
Top, duplicate check in the tiles
=============================================

1. Run
======

Run top-5's global route after the clock tree overflowed by 28,566
tracks, its routed repair could not route most of its changes, and its
sign-off missed setup by 117.4 ps. This record follows the overflow and
the placement timing to their causes on run top-5's netlist, and then on
the netlist of design review row DR-18, whose tiles hold the duplicate
check. Every trial below was placed, given its clock tree and routed
globally from a clean folder on four pinned threads (2 to 5 minutes each),
and judged there; one trial was routed to detail to compare. The overflow
is the global router's final count after the tree; the slack is the
clock-tree stage's after its repair, on estimated parasitics at SS.

2. Causes read from run top-5
=============================

Three causes were found in run top-5's databases.

* The scan swap makes each flop anew, and the timer dropped the register
  port's crossing exceptions with the old instances. From the floorplan to
  the clock tree the crossings were timed in 0.8 ps (``cfg_clk`` against
  ``clk``), so timed placement saw -640 ps, and 4 of every 10 of the
  19,319 buffers that it kept went to those nets and to the pair units.
  The constraints are now read again after the swap
  (``flow/tmc_top/post_floorplan.tcl``).
* 1,347 of the 3,502 hold buffers after the tree sat between the SRAMs and
  the tiles' window registers. The SRAM model is typical only, so its read
  data (218 ps after the clock, 196 ps with the early derate) come as
  early at SS as at TT, while the tile's window registers need 247 ps at
  their pin at SS, behind the tile's own tree. Each SRAM clock pin now
  sits behind a delay cell and a buffer (HB4xp67, BUFx4f; about 95 ps at
  SS), placed by the clock tree stage (``flow/tmc_top/post_cts.tcl``),
  and the routed repair no longer moves the SRAM clocks onto register
  leaves, which had caused run top-5's clock slew misses.
* The muon stream's registers stood in the strip, about 200 um from the
  ``mu_*`` pins, on the output path (-311 ps at placement). They now stand
  in the south band beside the pins, and the long wire lies on a
  register-to-register path.

The other 1,731 hold buffers sit at the lane port registers, which the
tree clocks about 60 ps after the mean arrival at FF (the reference of the
port budgets) while they sit at the mean at SS: their branch to the north
edge is long wire, whose delay does not shrink with the cells' at FF.
Those buffers stand in the lane port band along the north edge, where the
global route has no overflow, and were left.

The table below gives the three fixes on run top-5's netlist.

=====  ==========================================  ==========  ===========  ============  ===========
Trial  Change                                      Placement   After tree   Hold buffers  Overflow
=====  ==========================================  ==========  ===========  ============  ===========
top-5  as built                                    -640 ps     -110.8 ps    3,502         28,566
c1     SRAM clock delay, muon port registers       -627 ps     -71.5 ps     1,890         20,174
c2     and the constraints read after the swap     -25 ps      +24.9 ps     2,329         19,455
=====  ==========================================  ==========  ===========  ============  ===========

Trial c2 was also routed to detail (diagnostic, from its overflowed
global route): the router closed with no violation in 15 minutes, and
its routed repair ended at setup +5.7 ps, hold +9.8 ps, with 26 pins past
the libraries' slew or load limits. The same setup run again from another
folder (c2g, with 100 in place of 30 congestion iterations) gave the same
database to the last figure, so the flow repeats exactly at four threads
and the global route had converged.

3. Where the overflow lay
=========================

In trial c2 the overflow was 7,909 tracks in the south channel, 5,386 in
the north band, 2,708 in the north channel, 1,342 over the tiles' M6
corridors and 846 in the strip (``scripts/congestion_map.py``), with the
crowded places at the pair units, above all where four tiles' exports and
three units meet at the channel crossings. Counted by interface, the nets
through the crowded gcells were the duplicate buses first (dup_id 45,225
and dup_quality 38,065 net-gcells), then the stub broadcast (30,674), the
strip's own nets (11,215) and the track words (10,150).

The track budget after the tree and its repair (nets across cuts every
40 um, from the placement checks on trial c2's clock-tree database) is
below 90% of the usable tracks everywhere except at the strip's west
edge (x = 440 um): 719 of 744 in the north band and 599 of 617 in the
north channel. The usable tracks are the raw ones less the router's
margins (25% on M2, 15% on M4 and M6), 80.7% of them. The south channel,
which overflowed most, stayed at 88% or less on every cut, so its
overflow was local, at the units.

Settings that spread the same netlist did not help:

=====  ================================================  ===========  ===========
Trial  Change against c2                                 After tree   Overflow
=====  ================================================  ===========  ===========
c3     pair units at a quarter of their region's area    -258.0 ps    21,778
c3b    and a placement density of 0.40                   +12.3 ps     35,701
c4     and a clock tree skew bound of 60 ps              -93.0 ps     28,104
c5     placement density 0.65                            +22.1 ps     32,815
c6     routability-driven placement off                  +24.9 ps     19,455
c7     clock tree buffers at most 60 um apart            -49.6 ps     16,657
c10    each unit against its upper lane's tile pins      --           26,301 in the south
                                                                      channel at placement,
                                                                      stopped
=====  ================================================  ===========  ===========

Trial c6 gave c2's database unchanged: the placer takes no such switch.

Two trials then took the units out. With the twelve pair units and their
buses deleted from c2's floorplan (c8), the overflow fell to 112 tracks.
With the units deleted and each tile's export ending in 192 load cells
beside the same pins of the next lane's tile (c9), as if the next tile
held the comparison, it was 145, and the slack after the tree +22.1 ps.
The pair units therefore caused nearly all of the overflow: every export
fans out to two units in two places, and four exports and three units
meet at each channel crossing.

4. Duplicate check in the tiles
===============================

Design review row DR-18 moved each pair's comparison into the tile of lane
(k + 1) mod 12 (commit 5c0e12e). The tile grew from 22,420 to 23,121
cells (61.2% of its frozen core, against the 60% target, row DR-21), and
the top's own netlist fell from 23,369 to 12,512 cells. The tile's pins
were then placed three ways, each judged on the top's global route after
the tree; the tile was built anew for each (its flow's own slack was
+3.9 ps, +7.1 ps and as given in section 5).

=====  ==========================================================  ===========  ===========
Trial  Duplicate exchange on the tile's north edge                 After tree   Overflow
=====  ==========================================================  ===========  ===========
top-6  own and previous lane's groups side by side, far end        +30.1 ps     10,664
c11    the same two groups at the SRAM end                         -39.0 ps     6,275
c12    at the SRAM end, own and previous lane's bits alternating   +21.9 ps     322
=====  ==========================================================  ===========  ===========

With the groups side by side, each bus between column-over-column tiles
ran 20 um along the channel to the next tile's group, and the buses of
the pairs that cross the SRAMs ran about 200 um along the south channel
from the far ends. At the SRAM end the latter cross the SRAM pair instead,
and with the bits alternating each column-over-column bit goes straight
across the channel. The 322 tracks left lie at the north channel's east
end (x 430 to 440 um, 222 tracks), where the stub broadcast of the north
channel, the rows' muon words, counts and first slots to and from the
strip, and the strip's own nets meet, and beside the east column in the
south channel.

5. Regions after the duplicate check
====================================

Trial c12 left 222 of its 322 tracks at the north channel's east end.
Counted at x = 430 to 445 um after the tree, the crowded gcells carried
about 850 cells: 460 repair buffers and 340 cells of synthesis logic
without a unit's name, which no region holds, most of them on the nets of
``u_mu_out`` (the rows' counts, first slots and muon words, which came to
the strip along the north channel) and on the stub broadcast. The
collection was then placed in the north channel at the middle of the rows,
beside the middle row's OR stage, where its nets converge, and the strip's
region was lifted above the north channel. The rows' OR stages, the
stream's registers and the stub stages kept their places.

=====  ==========================================================  ===========  ===========
Trial  Change against c12                                          After tree   Overflow
=====  ==========================================================  ===========  ===========
c13    soft placement blockages over both crowded places           +28.2 ps     484
c14    muon collection at the middle of the rows                   +21.2 ps     87
c16    c14 with the collection between the two rows' OR stages     +31.1 ps     4,739
c17    c14 with the south channel's stub stage at its east end     +40.3 ps     926
c18    c14 with the strip's logic above the north channel         +23.7 ps     35
c19    c18 with the collection at a quarter of its region          +25.9 ps     145
c20    c18 with the collection west of the middle row's OR stage   -98.9 ps     53
c21    c18 with unnamed logic of the strip held in its region      +27.3 ps     101
c22    c18 with the cells under each crowded gcell padded by two   --           791
       sites and placed again, twice, before the global route
=====  ==========================================================  ===========  ===========

Trial c18 is the layout that was kept (commit 630547e); it was built again
in the project's own folder and gave the same database. Its track budget
after placement is at most 82% of the usable tracks on every cut (north
channel at x = 440 um: 509 of 617), and the 35 tracks left lie in about 25
gcells, at most 2 tracks each, at the north channel's east end (16) and
beside the muon collection and the middle row's OR stage (13). The
spread of the trials around it (35 to 4,739 tracks for small changes of
one region) shows that the placement, not one net group, decides the last
few tracks now; the router's own congestion rounds stop at iteration 26 of
100 with the same count. Global routing without timing
(``-critical_nets_percentage 0``) gave 276 for c12 but 92 for c14 and 243
for c18, and was not kept.

The flow's gate (``make grt-top``) therefore still stops this layout: the
route, repair and sign-off below were made with ``ALLOW_OVERFLOW=1``.

6. Route, repair and final stage
================================

Run top-6 (trial c18's settings, commit 630547e) was routed to detail from
its global route with its 35 tracks of overflow: the router closed with
no violation in 44 seconds. The routed repair kept its second round, which
resized 367 cells and added 336 hold buffers (about 1.6% of the top's
cells), and ended at setup +69.1 ps and hold +4.5 ps on the layout's own
extraction; its other rounds lost setup and were undone. Two pins stayed
over the libraries' slew limit there; sign-off's electrical check passed
on them.

The first sign-off of this layout (all checks but DRC, the bench and the
record complete) passed electrical, clocks (worst register clock slew
under 60 ps; the SRAM clocks now have drivers of their own), routing and
LVS, and missed hold at FF by 0.25 ps on one end: a scan hop from the
middle row's OR stage to the north row's, whose clocks arrive 100 ps
apart. The layout's own extraction read that hop at +11.7 ps. The final
stage's own checks had read the routed wires not at all (extraction
without ``-for_timing``), which also explains run top-5's clock slew
misses, and were corrected (commit c95de01). A hold touch-up now follows
the clock slew stage (``tools/hold_fix.tcl``): at FF on the extracted
wires, every end within 3 ps of hold, and every scan-in pin within 15 ps,
gets a delay cell. On run top-6 it put cells on 15 muon outputs (worst
-0.8 ps) and 175 scan-in pins, and the router left no violation.

The final views read as below (commit 825355d, the layout that sign-off
read).

======  ===============  ==============  ==============
Corner  Setup WNS        Setup TNS       Hold WNS
======  ===============  ==============  ==============
SS      +50.5 ps         0               +33.0 ps
TT      +208.3 ps        0               +16.4 ps
FF      +269.7 ps        0               +3.0 ps
======  ===============  ==============  ==============

The flat timing of both levels on the layout before the hold touch-up
(``make flat-timing``) met every mode and corner: func SS setup +24.5 ps
and hold +12.6 ps, func FF hold +5.3 ps, shift SS setup +150.0 ps, with
108 nets unannotated (outputs and inputs without a load or a driver).

The whole flow was then run again from an empty build folder in a clean
checkout (tile, top synthesis, floorplan to final stage, four threads):
the global route after the tree gave the same 35 tracks and the final
database the same figures, so the layout is the one that the committed
files build.

7. Sign-off
===========

Both levels were signed off from the clean build (``signoff run``, four
to twelve pinned cores). The tile's run at commit 825355d gave SIGNOFF
PASS with 27 checks passed: setup +5.3 ps at SS, hold +12.9 ps at FF, IR
drop 0.26%, mutants 90.0% and 85.0%, coverage 100% of lines and branches.
The top's first run at the same commit passed every check of the design
and failed only on bookkeeping: the pending rows of run top-5 (slack,
electrical, clocks, routing, LVS and DRC), which now pass; the recorded
figures of run top-5; and the level check, which wants the tile's run
ahead of the top's. The pending rows were removed and the figures
recorded (commit fab62b5). The top's second run (commit fab62b5) passed 28
checks, the level check among them, and failed only the record: the first
run had read the top's power while the tile's run was still going, without
the tiles' own power (79.0 mW against 124.0 mW). That figure was recorded
(commit 08236d5), and both levels were then run with the release bars
(``signoff run --release``) at that commit.

Both runs gave SIGNOFF PASS with the release bars: ``tmc_tile`` with 27
checks passed and ``tmc_top`` with 29, in both modes (the lock check was
not applicable in the rebuild's folder, and passes in CI).

The second run's figures: setup +57.2 ps at SS, hold +2.6 ps at FF, clock
slew 33.0 ps at the typical corner, IR drop 0.97% (VDD) and 0.91% (VSS),
power 124.0 mW, mutants 96.7% and 95.0%, coverage 99.9% of lines and 98.9%
of branches, DRC and LVS clean, the router's faults none.

The table below compares the top's sign-off with run top-5's.

=========================  ==============================  ==============================
Figure                     top-5 (commit 6a535ed)          top-6 (commit 825355d)
=========================  ==============================  ==============================
global route after tree    28,566 tracks                   35 tracks
router violations          15 (7 shorts)                   0
setup at SS                -117.4 ps (193 ends)            +57.2 ps
hold at FF                 -2.0 ps                         +2.6 ps
slew and capacitance       137 pins, 1 pin                 none
clock slew (60 ps)         15 pins over, worst 66.2 ps     met
DRC, LVS                   2 faults, 7 shorts              clean
synthesized cells (top)    23,369                          12,469
power (typical)            125.1 mW                        124.0 mW
=========================  ==============================  ==============================

Not done: a sign-off through ``make signoff``, which stops at the global
route's 35 tracks; the runs above were made with ``signoff run`` on the
clean build that ``make final-top ALLOW_OVERFLOW=1`` made.
