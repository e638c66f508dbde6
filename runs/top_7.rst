.. ===========================================================================
.. top_7.rst : global route overflow at the north channel's east end
.. ===========================================================================

====================================================
Top, global route overflow at the channel's east end
====================================================

1. Run
======

Run top-6 passed the sign-off command at both levels, but its global
route after the clock tree ends with 35 tracks of overflow, and the flow's
gate (``make grt-top``) stops ``make signoff`` there. This record reads
where those tracks lie and what fills those places, and follows the trials
that were made against them. Every trial below was placed, given its clock
tree and routed globally from a clean folder on four pinned threads, from
run top-6's top netlist and tile views unless it says otherwise (3 to 4
minutes each), and was judged there. The overflow is the global router's
final count after the tree.

It also records the attempts on the tile's utilization, and the runs built
through both levels from one of them (runs tile-6 and top-7, section 6),
which were not kept.

2. Where the 35 tracks lie
==========================

The 35 tracks lie in 31 gcells of 0.57 um, at most 2 tracks each, all on
horizontal layers (M2 14, M4 17, M6 4), in four columns of the north
channel: x = 427 um and 438 um (nearly the whole height of the channel),
x = 297 um (13 tracks) and x = 243 um (2). Tile 3 of the north row ends at
x = 439.5 um and tile 4 of the middle row starts at x = 423.8 um, so the
channel at x = 424 to 440 um is bounded by tiles on both sides; east of it
the strip stands above the channel. Column x = 297 um is the west edge of
the muon collection's region, at the mouth of the gap between tiles 8 and
7 of the middle row.

The route guides of run top-6 across the channel at x = 427.2 um were
counted on the horizontal layers, by the unit of each net's driver and
first load (through buffers): 586 in all.

==================================================  ======
Nets across the north channel at x = 427.2 um       Guides
==================================================  ======
north channel's broadcast stage to its tiles        154
stub router to the two southern broadcast stages    178
candidate words to the rows' OR stages              51
duplicate exchange, lanes 3 to 4                    45
table read word (lane 3) to the register port       38
register port logic                                 31
scan chains                                         28
==================================================  ======

Each half of the broadcast leaves the strip for one northern and one
southern stage. The branch to the southern stage starts at the inverter
that synthesis puts behind each drive register, which stood at x = 446 to
452 um, just west of the strip, and the branch's repeaters stood in the
2 um rows between the east SRAM pair and tiles 4 and 5 (x = 420.6 to
422.8 um): 176 repeaters there. So the feeds ran west along the channel's
east end before they turned south. At x = 297.2 um the channel carried 513
guides, 153 of them nets inside the muon collection itself.

3. Trials
=========

=====  ==========================================================  ==========  ===========
Trial  Change against run top-6                                    After tree  Overflow
=====  ==========================================================  ==========  ===========
c23    no cell rows in the 2 um gaps between each tile and SRAM    +31.1 ps    53
c24    no cell rows in any gap between the macros of a tile row    +19.3 ps    1,367
c25    the stub router's drive registers in a band along the       --          4,752
       strip's south edge
c26    c25, and the south channel's stage under the strip          +19.0 ps    513
c27    c25 with c23                                                +25.6 ps    3,612
c28    wire estimates from the extraction rules in place of the    --          3,907
       platform's single wire value
c29    c28 with c23                                                --          3,369
c30    supply stripes on M5 every 10.8 um in place of 5.4 um       --          38
c31    supply straps on M6 every 10.8 um in place of 5.4 um        --          82
c32    c30 with c31                                                --          31
c33    table read from lane 5 (top resynthesized)                  --          78
c34    c33 with the muon collection's region at a third of its     --          46
       cells' density
=====  ==========================================================  ==========  ===========

The setup slack after the tree of trials c25 and c28 to c34 was not kept:
their folders were used again for later trials before it was read.

* c23: the feeds' repeaters left the gaps for the channels at x = 424 to
  442 um, so the feeds still turned in the channel's east end (18 tracks
  at x = 420 to 430 um, 26 at x = 290 um).
* c24: without rows in the 12 um gaps between tiles, the vertical traffic
  of the rows had no repeater places near its path.
* c25 to c27: with the drive registers at the strip's south edge, the feeds
  took the tiles' M6 corridors over tiles 3 and 4, which overflowed. With
  the south channel's stage under the strip (c26), its outputs ran west
  along the south channel past x = 440 um, where that space then
  overflowed by 1,141 tracks.
* c28, c29: priced by the extraction rules, placement's repair added 97% of
  the cell area in buffers, against 129% on the platform's single wire
  value, but the global route after the tree overflowed on M6 (1,765) and
  M2 (1,417).
* c30 to c32: the overflow stayed at x = 430 um (16 to 28 tracks) and
  x = 295 um (2 to 13) whatever the stripes' pitch, so the supply grid's
  via columns are not its cause.
* c33: reading the table from lane 5, whose window word leaves into the
  south band, nearly cleared the channel's east end (3 tracks), but left
  31 tracks at x = 295 um and 23 in the south channel and south band,
  where the word now ran. c34 brought 17 tracks back at x = 435 um.

4. The router's own spread
==========================

On run top-6's clock-tree database itself, so with the same placement, the
global route was run again with its layer margins moved by one point and
by five (the flow keeps 25% on M2 and M3 and 15% on M4 to M7).

==============================  ==========================================
Margins (M2-M3, M4-M7)          Overflow
==============================  ==========================================
25%, 15% (the flow's)           35 (the router's rounds end at round 26)
24%, 14%                        823 (the rounds end at round 14 of 30)
20%, 10%                        24
==============================  ==========================================

One point more capacity gave 788 more tracks: near zero, the count is
decided by where the router's own rounds stop, not by capacity alone. The
flow's margins were kept.

A local repair was also tried on the same database: the cells in and next
to each overflowed gcell were padded by one or two sites, legalized, and
their nets routed again, four rounds. The overflow went 35, 27, 36, 39
(padding of two sites within one gcell) and 35, 34, 36, 39 (one site,
within two gcells): what overflows there is traffic through the place,
not the cells in it.

5. Conclusion
=============

The north channel's cut at x = 424 to 440 um, where all of the channel's
traffic to and from the strip passes between tiles 3 and 4, is nearly full
after the tree. The overflow left there moves with every perturbation (24
to 4,752 tracks in these trials, 35 to 4,739 in run top-6's), and no
placement, region, supply grid, estimate or router setting took it to
zero. Zero with margin needs the demand across that cut lowered by about a
tenth, which is a change of the plan rather than of settings. The two
candidates measured here are the table read through a southern tile
(c33), which clears the cut but moves about 50 tracks into the south
spaces, and a straight path for the southern stages' feeds under the
strip, which has no row space on that path (the east gap's rows were
removed for the muon stream and the test ports). Neither was taken in
this run; the overflow stays open.

6. Tile utilization
===================

The tile's synthesized cells filled 61.2% of the core frozen at RTL freeze
(target 60% within one point, design review DR-21). Synthesis was run
again with two settings, each taken through the tile's own flow to its
final views.

=========================  ==========  =============  ===========  ============  ==========
Synthesis                  Cells       Area (um2)     Utilization  Setup at SS   Hold at FF
=========================  ==========  =============  ===========  ============  ==========
balanced (run tile-5)      23,121      4,034.1        61.2%        +7.1 ps       +12.3 ps
high effort                22,331      3,993.2        60.7%        -13.5 ps      +3.2 ps
area goal                  22,781      4,014.6        61.0%        +15.1 ps      +7.2 ps
=========================  ==========  =============  ===========  ============  ==========

The slacks are the flow's final views on the layout's own extraction. At
high effort the duplicate check's inputs (``dup_prev_quality`` to
``u_dedup.cancel_a``) missed setup by 13.5 ps, and that build was not
taken. The area goal was built through both levels (commits 5bad819 and
e077f7e), from an empty folder in a clean checkout, which gave the same
layouts to the byte as the trial's folder: run tile-6 and run top-7.

Run tile-6 passed the sign-off command (SIGNOFF PASS, 27 checks): setup
+11.5 ps at SS, hold +7.9 ps at FF, IR drop 0.30%, mutants 90.0% and
85.0%, coverage 100% of lines and branches, 22,781 synthesized cells,
61.0% utilization (the target check passed with no open row).

Run top-7 is the top built on run tile-6's views. Its global route after
the tree ends with 50 tracks of overflow (M2 15, M4 27, M6 8), so the gate
still stops it; it was routed with ``ALLOW_OVERFLOW=1``. Its final views
gave setup +1.4 ps at SS and hold +5.7 ps at FF; the sign-off command's
timing read +5.3 ps and +6.8 ps. The project's own checks passed (scan
shift through every chain, reset from X, reset assertion, both target
checks; SLVT share 8.8% and 15.6%), but the flat timing of both levels
missed setup in the func mode at SS:

======  ======  ==========  ==========  =======  ==========
Mode    Corner  Setup WNS   Setup TNS   Failing  Hold WNS
======  ======  ==========  ==========  =======  ==========
func    SS      -23.2 ps    -24.5 ps    2        +18.5 ps
func    FF      +222.1 ps   0           0        +10.6 ps
shift   SS      +8.0 ps     0           0        +18.5 ps
shift   FF      +460.0 ps   0           0        +10.6 ps
======  ======  ==========  ==========  =======  ==========

Both failing ends are stub slots of tile 0 (``u_stub_buf``), fed from the
north band's broadcast stage about 400 um east through 14 repeaters; the
same path read +1.4 ps on the tile's timing view, so the view is about
25 ps kinder than flat timing on this input, as run top-6 showed (its
hierarchical +57.2 ps against +24.5 ps flat). The top's routed repair
aims at 5 ps on the views and ended short of it there.

Run top-6 on run tile-5 met flat timing everywhere, so it stays the
layout of the project, and the area goal was taken back (commits baefaec
and 579abcf); the tile's utilization (61.2%) is listed open again. The
flat timing script printed the miss but ended with status 0, so a miss
did not fail ``make signoff``; it now fails (checked on run top-7's
netlists).

The sign-off run of run top-7 was stopped during its DRC check, to free
the machine for the release runs; the 25 checks that had ended passed (its
timing: setup +5.3 ps at SS, hold +6.8 ps at FF).

A third attempt (c35) kept the area-goal tile and gave the top's routed
repair that margin: in its session only, the tiles' clock pins took 55 ps
of setup uncertainty in place of the constraints' 30 ps, so that paths
into the tiles were repaired to 25 ps beyond the views (``tools/eco_top.tcl``
in the trial's folder, not committed). The final views then read setup
+32.5 ps at SS, and the flat timing:

======  ======  ==========  ==========  =======  ==========  =======
Mode    Corner  Setup WNS   Setup TNS   Failing  Hold WNS    Failing
======  ======  ==========  ==========  =======  ==========  =======
func    SS      +4.4 ps     0           0        +17.1 ps    0
func    FF      +232.7 ps   0           0        -3.0 ps     2
shift   SS      +130.4 ps   0           0        +17.1 ps    0
shift   FF      +498.8 ps   0           0        -3.0 ps     2
======  ======  ==========  ==========  =======  ==========  =======

Flat setup was met, but two ends missed hold at FF by 3.0 ps, and the
repair's log counted 7,118 pins at or over a slew or load limit after its
kept round. It was not taken in this run: its hold ends, the limits and a
sign-off of both levels remain to be done.
