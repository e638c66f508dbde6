.. ===========================================================================
.. top_5.rst : top with the reset stages and a moved stub stage
.. ===========================================================================

=============================================
Top, reset stages and south stub stage
=============================================

1. Run
======

The top was rebuilt from synthesis for the RTL change of design review
row DR-15 (two plain flops after each reset synchronizer, commit bb537f7),
on the views of the unchanged tile (tile-3, rebuilt from the same commit
and signed off again). Two further changes went in with it, both aimed at
the open items of run top-4:

* The south channel's stub stage, whose far pins at lane 11 missed setup
  by 8.2 ps at sign-off, was moved nearer its tiles.
* The routed repair was first run without its moves of late registers'
  clocks (``-all_gains``), which had left 56 clock pins over the 60 ps
  clock slew limit.

The layouts below were built with ``make route-top`` and ``make
eco-top`` on four threads, from the same synthesized netlist.

2. Stage placement trials
=========================

The three positions of the south channel's stage are compared below (slow
corner; overflow in tracks).

==========================  ===================  ===================  ===================
Figure                      middle of the rows   over the east SRAMs  east end (top-4's)
==========================  ===================  ===================  ===================
stage region (x, um)        282.6 to 297.3       395.2 to 410.0       as in run top-4
placement overflow          14,385               14,655               13,682
placement setup             -315.8 ps            -481.9 ps            -579.8 ps
clock tree, after repair    -271.7 ps            -110.8 ps            -42.1 ps
global route overflow       18,385               28,566               39,315
detailed route              1,247 left after 5   100 left after 23    24,778 left after 9
                            rounds, stopped      rounds (56 min)      rounds, stopped
==========================  ===================  ===================  ===================

At the middle of the rows the stage stood between the pair units of
lanes 7 and 8, 6 and 9, 8 and 9, and 6 and 7, whose buses already meet
there, and the router's worst places were at (295.5, 79.4) and (301.4,
111.4), at the stage and the mouth of the channel between the pairs. The
router stopped after five rounds because its count fell too slowly. Over
the east SRAM pair, where no pair unit stands, the route went on to 100
violations, at the north channel's east end (440 to 460, 200 to 240) and
in the gap east of the middle row (500, 140 to 200). Run top-4's route,
with the stage at the east end, had closed with no violation after 11
rounds; its global route overflow after the tree was 12,657 tracks. The
same east-end position, placed again from this run's netlist (in a
separate folder, while the sign-off run of the final layout went on),
gave the worst global route of the three, and the router gave up after
nine rounds. The netlist's small change (four flops and their nets) moved
the timing-driven placement far enough to undo run top-4's route, so the
stage position alone does not decide it, and the layout kept is the one
over the east SRAMs.

3. Routed repair
================

The worst path of both layouts runs from tile 4's duplicate export to the
pair unit of lanes 3 and 4 in the north band, whose bus climbs over its
own tile and the strip (-192.1 ps on the routed layout).

Without ``-all_gains`` the repair may keep a round only if it closes
timing, mends hold or limits, or gains over 0.2% of the period and area.
Rounds 1, 3 and 4 of the first pass were undone, and setup stayed at
-192 ps, so the run was stopped. A run with a 20% slew and capacitance
margin had been stopped before it, in the reroute of its first round. Its
repair inserted 13,624 buffers, about as many as the run without the
margin (13,752), so the margin was not the cause of the reroute's
129,491 violations, and it is not used.

With ``-all_gains``, as in run top-4, the first pass kept rounds 2 and 4
and ended at -178.6 ps with hold at +1.9 ps. Most of the cells that its
rounds added did not route in the full channels (1,293 to 39,839 cells of
a round were put back) and 160 pins stayed past the libraries' slew or
load limits.

The second pass (two rounds with 10 ps hold and 5 ps setup margin) kept
both rounds and ended at -178.5 ps with hold +1.8 ps, again with 160 pins
past the libraries' limits. Its last reroutes left 8 violations at the
strip's west edge (458 to 460, 209 to 221), where several hundred small
inverters of the scan flops' outputs are packed against the region's
edge and the router reports pins hemmed in by supply wires.

4. Final stage
==============

The clock check of run top-4 had been put down to the repair's clock
moves. This run shows the cause: the slow register clocks are the leaf
nets onto which the repair moves the SRAM clock pins. On the final layout
five such leaves read 230.4 ps at the typical corner, one of them driven
by a BUFx3 and carrying the clock pins of four SRAMs up to 51 um away. The
final stage now gives each SRAM clock pin on a slow leaf a buffer of its
own (``tools/clock_slew.tcl``), which took the worst register clock slew
to 44.5 ps on the layout's own extraction.

The final stage also tried to clear the router's last violations. Moving
the cells under each violation out of a small placement blockage made the
legalizer move 434 cells by up to 14.4 um, and the reroute ended with
8,282 violations; tearing up and rerouting the 21 nets that the router
names took 13 violations to 26. Both were taken out. The final report
writes its SPEF with the router's faults allowed
(``tools/final_report.tcl``), so that views and sign-off can be made;
the stock report stops at the extraction.

The final views read as below.

======  ===============  ==============  ==============
Corner  Setup WNS        Setup TNS       Hold WNS
======  ===============  ==============  ==============
SS      -162.3 ps        -7,679.3 ps     +26.1 ps
TT      -22.8 ps         -22.8 ps        +15.7 ps
FF      +92.2 ps         0               -0.1 ps
======  ===============  ==============  ==============

The flat timing of the same layout (``make flat-timing``) read func SS
setup -197.0 ps (386 endpoints) and FF hold -25.6 ps (483 endpoints), with
217 nets left unannotated where the router's faults are.
