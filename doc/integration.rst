.. ===========================================================================
.. integration.rst : lane tile boundary, floorplan and hand-off notes
.. ===========================================================================

=============================================
Fruiteater-TMC integration notes
=============================================

The correlator is delivered as one hard block, ``tmc_top``, which holds 12
lane tiles and 12 window SRAMs. The layouts of run tile-6 and run top-11
give SIGNOFF PASS at both levels in ``make signoff`` from an empty build
folder (README, release 1.3). Every figure of the top below comes from run
top-11 unless another run is named; the tables of spaces and pins were
read on run top-9 and not read again since, as the floorplan is kept. ``make handoff`` copies the views of both levels (GDS, LEF,
Liberty at SS, TT and FF, final netlist, SPEF and the constraints of each
mode) into one folder with a manifest of their checksums and the commit.

1. Lane tile boundary
=====================

The lane tile ``tmc_tile`` is hardened once and placed 12 times in
``tmc_top``. Every tile input and output is registered inside the tile,
except the SRAM read data, which the tile's window register takes directly
from the SRAM pins, and the previous lane's duplicate export
(``dup_prev_*``), which the tile's duplicate check compares directly. The tile does not know its lane number; the top adds it
to the muon word.

1.1 Tile ports
--------------

The tile ports are listed below, with S = ``STUBS_PER_STATION`` and slot
*m* = S * station + stub (0 to 4S - 1). "Pin cycle" is the cycle of the
crossing in which the value is on the tile pin, in the crossing numbering
of the interface document (cycle 0 is the crossing's first track word at
the top's ports).

==================  ===  =======  ===============================================================
Port                Dir  Width    Function and pin cycle
==================  ===  =======  ===============================================================
``clk``             in   1        core clock
``rst_n``           in   1        core reset from the row's reset register, active low, taken synchronously
``scan_en``         in   1        scan shift enable
``scan_in``         in   2        scan chain inputs
``scan_out``        out  2        scan chain outputs
``xing_sof``        in   1        crossing strobe, pin cycle 1 of every crossing once locked
``trk_valid``       in   1        track *t* valid, pin cycle 1 + t
``trk_data``        in   96       track word *t*, pin cycle 1 + t
``stb_valid``       in   8        stub word *i* accepted by this lane, i = 2 * station + word, pin cycle a + 5
``stb_data``        in   256      stub word *i* in bits 32i+31 to 32i, pin cycle a + 5
``win_ce``          out  1        SRAM chip enable
``win_we``          out  1        SRAM write enable
``win_addr``        out  8        SRAM address
``win_wdata``       out  128      SRAM write data
``win_rdata``       in   128      SRAM read data
``par_wr``          in   1        parameter write strobe for this tile
``par_addr``        in   5        parameter address
``par_wdata``       in   32       parameter data
``par_rdata``       out  128      window register, for table read-back
``dup_owned``       out  4S       slot *m* held and owned by a survivor, pin cycle 34
``dup_id``          out  24S      slot *m* stub identifier in bits 6m+5 to 6m, pin cycle 34
``dup_quality``     out  36S      slot *m* owner quality in bits 9m+8 to 9m, pin cycle 34
``dup_cancel``      in   4S       cancel the owner of slot *m*, pin cycle 35
``cand_count``      out  5        survivors after cancellation, pin cycle 37
``cand_first``      in   5        first output slot (24 means none), pin cycle 39
``cand_valid``      out  1        a muon word in this slot, pin cycles 41 to 64
``cand_data``       out  64       muon word without lane number, zero when not valid
==================  ===  =======  ===============================================================

A stub word on the ports in cycle *a* is on the tile pins in cycle a + 5,
after the port register, the accept bits and three broadcast stages, the
last of which stands in the space that the tile's pins face. The stubs of crossing *n* are
therefore on the tile pins in cycles -21 to 4 of crossing *n*, and the tile
takes each into its fill bank at the end of its pin cycle. The 32-bit
broadcast form holds ``phi`` in bits 13 to 0, ``eta`` in bits 25 to 14, the
arrival cycle in bits 30 to 26 and the word in bit 31. The stub identifier
is bits 31 to 26.

The duplicate exchange of a crossing runs over three pin cycles. The
``dup_*`` outputs are valid in pin cycle 34 on the next lane's
``dup_prev_*`` pins, and that tile's ``tmc_dedup`` check registers the
cancels of both lanes at the end of that cycle. The previous lane's cancels
leave on ``dup_prev_cancel`` and are on its ``dup_cancel`` pins in cycle 35,
and the tile takes them, with its own check's, at the end of it. The tile applies them and counts its survivors in cycle
36, so ``cand_count`` is on its pins in cycle 37. The top loads the counts
at the end of cycle 37 and the first slots, from their prefix sum, at the
end of cycle 38. ``cand_first`` is then on the tile pins from cycle 39
until the next crossing's value in cycle 65, and the tile takes it at the
end of cycle 39.

The tile's pins are on three edges. The table below gives the side of
each group in the tile's own orientation (R0). The top mirrors the middle
row north to south, so there the north pins face south.

=====  ===========================================================================
Edge   Pins, west to east (R0)
=====  ===========================================================================
north  ``dup_*``, ``stb_*`` words 0 to 3, ``par_rdata``, ``xing_sof`` and ``trk_*``, ``par_wr``, ``par_addr``, ``par_wdata``
south  ``cand_*``, then ``clk``, ``rst_n`` and ``scan_*`` at the middle, then ``stb_*`` words 4 to 7
east   ``win_*``, each facing the SRAM pin it meets
=====  ===========================================================================

Each stub half thus meets one horizontal space of the top, and the
duplicate export stands at the end away from the SRAM, where it meets the
export of the tile across the channel between pairs, or of the tile above
or below it in the middle and south rows.

Slot *i* of a crossing's output is on the tile pins in cycle 41 + i. The OR
stage of the tile's row combines the row's four words, adds the lane number
of the tile whose ``cand_valid`` is high and registers the result at the
end of cycle 41 + i. The output register takes the OR of the three rows at
the end of cycle 42 + i, and the word is at the ports in cycle 43 + i.

1.2 Parameter bus
-----------------

The top writes at most one parameter per cycle. A write on the pins in
cycle *c* is registered by the tile at the end of cycle *c*. The tile's
parameter addresses are given below.

=======  ===========================================================
Address  Register
=======  ===========================================================
0-3      ``KPHI[s]``, data bits 9 to 0
4-7      ``KETA[s]``, data bits 9 to 0
8        ``QMIN``, data bits 8 to 0
9        ``TQMIN``, data bits 7 to 0
10       ``LANE_CENTER``, data bits 13 to 0
16-19    staged table word *j*, bits 32j+31 to 32j
20       table write of the staged word at address data bits 7 to 0
21       table read at address data bits 7 to 0
=======  ===========================================================

After a table read on the pins in cycle *c*, ``par_rdata`` holds the word
from cycle c + 5 until the tile's next SRAM read. The top sends table
commands only while the block is idle, so no track read meets them.

2. Tile port budgets
====================

The tile is signed off alone, against delays at its pins that count from
the mean clock arrival at its registers, as the top's port budgets do. Every
tile port goes straight to or from a register inside the tile, so the tile
needs only the pin-to-register or register-to-pin part of the 959.6 ps
cycle. The rest is left to the top, whose wires run across the die between
the tiles and its own registers in the east strip.

The functional-mode budgets are listed below. The data inputs include
``rst_n`` and ``scan_in``, but not ``clk`` or ``scan_en``. "Tile share" is
what remains for the tile's own path after the budget and the 30 ps setup
uncertainty.

===============================  ===  ========  ========  ==========
Ports                            Dir  Max (ps)  Min (ps)  Tile share
===============================  ===  ========  ========  ==========
``win_rdata``                    in   300       150       630 ps
every other data input           in   600       0         330 ps
``win_*``                        out  150       -60       780 ps
every other output               out  600       0         330 ps
===============================  ===  ========  ========  ==========

The 600 ps budgets follow from the longest paths of the top. The farthest
tile stands about 450 um of wire from the east strip, which is estimated at
225 ps when buffered, at about 50 ps per 100 um at the slow corner. Every
data input of the tile but the SRAM data and the scan inputs comes from a
register of the top, at most through one gate, and the stub words and the
reset come from registers at the tile's own row. The worst input path is therefore a
top register (about 50 ps from clock to output) and that wire, about 290 ps
with the 5% derate. The rest of the 600 ps covers detours, the buffer trees
of the nets that reach all 12 tiles (the parameter bus and the crossing
strobe) and clock skew between the top's registers and the tile's. Every
tile output but ``win_*`` and the scan outputs likewise ends at a register
of the top. The survivor counts end at the ``mu_out`` count registers, the
muon words at the OR stage of the tile's row, and the ``dup_*`` outputs at
the next lane's ``dup_prev_*`` pins, which they must reach within the
600 ps; the comparison runs behind those pins inside that tile, in the
tile's own 330 ps. A tile pin-to-register path holds an input buffer and a flip-flop
setup, and a register-to-pin path a clock-to-output and an output buffer,
both about 100 ps, so the tile's 330 ps share has ample margin.

The window SRAM stands within 12 um of the tile edge that carries the
``win_*`` pins. Its clock pin is on the top's register tree, so it is
clocked near the mean arrival. The ``win_rdata`` maximum is the SRAM's
clock-to-output (218 ps in its typical view, 240 ps with the 10% derate)
plus 30 ps of clock skew and 30 ps of wire. The minimum is the early
clock-to-output (196 ps) less the skew, rounded down to 150 ps. The
``win_*`` output maximum is the SRAM's 50 ps setup plus the same skew and 70
ps for the wire and any buffers in the gap. The -60 ps minimum makes the
tile deliver its SRAM inputs no earlier than the SRAM's 50 ps hold plus 10
ps of skew. The hold buffers are thereby placed inside the tile, because the
gap between tile and SRAM has no room for them.

In scan shift mode both clocks run at 10 ns. Every tile port, scan chains
included, then has 4.0 ns input and output budgets, as the top's ports
have. The SRAM ports keep their minimums (150 ps and -60 ps), because the
SRAM's clock-to-output and hold do not depend on the mode, and the other
ports have a minimum of 0. The top's wire to a tile takes a few hundred
picoseconds of the remaining 6 ns.

3. Floorplan
============

3.1 Tile
--------

The tile's core is sized from its synthesized netlist: the cell area after
synthesis plus the area that the scan swap adds, over the 60% utilization
target. For the committed RTL that is (3,943.5 + 574.7) / 0.60 = 7,530.5 um2.
The core is 90.18 um high, which is the 84 um SRAM plus 3 um above and
below, rounded to rows, so the SRAM standing beside the tile faces only
tile pins. The width follows from the area, 83.538 um, and is just above
what the 807 north-edge pins need at two M5 tracks each (81.5 um). With
a 1.08 um margin on every side the die is 85.704 x 92.376 um. The SRAM's
bottom edge stands 4.176 um above the tile's, so that each ``win_*`` pin
faces the SRAM pin it meets and the top joins them with a straight M4
wire.

The tile keeps two horizontal corridors on M6 free of its own wiring and
supply straps, from 19.232 to 31.120 um and from 58.112 to 70.000 um above
its lower edge, and its abstract leaves them open. Each holds about 185
M6 tracks, which the top uses for horizontal wiring across the tile rows.
The tile's own M6 wiring keeps 0.1 um clear of them, and six of its 21 M6
strap pairs are left out.

3.2 Top
-------

The top's outline follows from the tile and SRAM sizes, the channels and
the keep-out. Each row holds two mirrored pairs of tile, SRAM, SRAM, tile
with a channel between the pairs. The middle row is also mirrored north to
south, so that its tiles' south pins face the north row's across the north
channel and its north pins face the south row's across the south channel.
The middle and south rows clear the keep-out and stand column over column,
and the north row starts at the west edge and leaves the east strip for
the top's own logic. The sizes that result are given below (placed top of
the committed RTL and tile).

=============================  =========================================
Item                           Value
=============================  =========================================
die                            520.560 x 326.160 um, aspect 1.596
row lower edges                10.800, 115.104 and 219.408 um
row channels                   11.928 um
channel between pairs          11.928 um
tile to SRAM gap               4.044 um, SRAM pins level with tile pins
SRAMs back to back             0.452 um
north row                      x = 0.432 to 439.512 um, R0 and MY
middle and south rows          x = 70.416 to 509.496 um, middle row MX
                               and R180, south row R0 and MY
east strip                     81.048 um wide, beside the north row
north band                     12.216 um
south band                     8.640 um
keep-out                       0 to 70 um in x and y
=============================  =========================================

The placed top is shown below, drawn by the flow's picture script
(``flow/tmc_top/picture.tcl``) and scaled down.

.. image:: images/tmc_top_floorplan.png
   :width: 100%

The height left by the 1.6:1 outline goes to the two bands, the north
band for the lane port registers and the north row's stub half, the
south band for the south row's stub half, muon OR and the muon port
registers. The
middle and south rows end 11.064 um short of the east edge. That gap is
kept free of cells, for the ``mu_*`` pins, the muon stream and the test
ports. The broadcast stages of the north band and the north channel stand
at the strip's west edge, those of the south channel and the south band
at the east end of their spaces, so that the strip's feeds to them drop
straight down over tiles 4 and 5 on M7, and the muon collection stands in
the gap between tiles 8 and 7 of the middle row.

3.3 Channel wiring
------------------

The top's horizontal wires run in the four spaces between and beside the
tile rows, and in the tiles' two M6 corridors, because the tiles use M1 to
M6 elsewhere and M7 is vertical. Each 11.928 um row channel offers 765
horizontal tracks on M2, M4 and M6, and about 600 after the router's margin
(25% on M2, 15% on M4 and M6). Each corridor adds about 185 M6 tracks over
every tile row, and the SRAMs leave M5 to M7 free.

Each space carries one half of the stub broadcast, which two rows share in
the row channels, the duplicate exports between the neighbouring tiles
whose pins face it,
and the muon words of the rows whose south pins face it. The nets that
cross each space at cuts every 40 um after placement (run top-9 of the run
records) are given below, counted by the flow's placement checks.

=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Space          40    80    120   160   200   240   280   320   360   400   440
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
north band     177   517   316   425   442   412   451   336   390   205   207
north channel  78    303   278   267   370   441   443   367   363   366   441
south channel  0     168   337   326   407   431   425   455   415   294   399
south band     --    0     77    164   203   208   276   260   279   191   280
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The north band offers 922 tracks, each row channel 765 and the south band
693; after the router's margins 80.7% of them are usable, and no cut uses
more than 74% of those (south channel at 320 um). The global route after
the clock tree ends with 3 tracks of overflow, one on each of three gcell
edges: two in the north channel at x = 416 um and one in the north band
at x = 281 um; detailed routing clears it with no violation left. The
congestion map below marks the gcell edges on which the placement
checks' global route overflows, over the macro outlines.

.. image:: images/tmc_top_congestion.png
   :width: 100%

4. Placement and keep-out
=========================

The block is a 520.560 x 326.160 um rectangle (169,786 um2). Its
southwest corner holds a 70 x 70 um keep-out for the chip's PLL, in which
the layout has no cells and no wires on M1 to M7, the signal layers of the
block. The supply mesh on M8 and M9 passes over it. The abstract of run
top-11 obstructs the whole outline on M1 to M9, the keep-out included, so a
PLL placed in the keep-out needs the abstract opened on M1 to M7 over it.
That has not been done.

The chip must leave the block's routing layers to the block. Signals route
on M1 to M7, and M8 and M9 carry the block's supply mesh and pins, so the
chip has no routing over the block. The outline and pins are given here
in the block's own orientation (R0). A mirrored or rotated placement moves
the keep-out and the pins with it (tracks north, stubs, register port and
scan east, muons south, clock west beside the keep-out, specification,
section 9).

5. Pins
=======

The pin sides and layers are listed below, from the layout of run top-9.
Positions are the spans of the pin centres along their edge, from the
southwest corner of the block.

======================================  =====  =====  ==================================
Pins                                    Edge   Layer  Span (um)
======================================  =====  =====  ==================================
``trk_data``, ``trk_valid``             north  M5     x = 0.78 to 509.48, each lane above
                                                      its tile
``trk_sof``                             north  M5     x = 448.72
``stb_data``, ``stb_valid``             east   M4     y = 226.48 to 306.35
``cfg_*`` (clock, reset, port)          east   M4     y = 306.44 to 314.51
``scan_en``, ``scan_in``, ``scan_out``  east   M4     y = 201.42 to 221.39
``rst_n``                               east   M4     y = 209.39
``mu_data``, ``mu_valid``               south  M5     x = 511.50 to 517.64
``clk``                                 west   M4     y = 79.98
``VDD``, ``VSS``                        face   M9     21 straps each across the height
======================================  =====  =====  ==================================

6. Power
========

The block has one supply, VDD at 0.7 V nominal, and ground VSS. It is fed
from bumps over the block through its own M9 straps, which are its supply
pins. The grid runs from M1 rails through straps on M5, M6 and M7 to a
mesh on M8 and M9. Its sizes are given below.

=====  ===========  ======  ================  ===========================================
Layer  Direction    Width   Pitch             Role
=====  ===========  ======  ================  ===========================================
M8     horizontal   1.6 um  21.6 um per pair  mesh, 9.2 um between the VDD and VSS straps
M9     vertical     1.6 um  25 um per pair    pins, VDD and VSS strap centres 5 um apart
=====  ===========  ======  ================  ===========================================

The bumps stand on a 25 um grid centred on the block, with VDD and VSS
alternating along rows and columns, so the bumps of each rail are 50 um
apart in rows and columns. Each bump is a 16 um pad on M9. The grid gives
21 columns and 13 rows, 137 VDD and 136 VSS bumps, and every column of
pads has a VDD and a VSS strap under it, 2.5 um either side of its centre.
Sign-off feeds each pad at up to three points 5 um apart on the M9 strap
of its own net under the pad, which is the hook-up the chip's bump layer
must provide.

The static IR drop of run top-11's sign-off (``make signoff``) is 0.97% on
VDD and 0.90% on VSS, against the top's share of 2%. With the tile's own
drop (tile-6, 0.28% and 0.25%) the sums are 1.25% and 1.16% against 3%.
The power of the workload at the typical corner is 125.6 mW (top-11
sign-off in ``make signoff``), with each tile counted at its own 3.80 mW
(tile-6 sign-off in the same run).

Each window SRAM is assumed to draw 3 mW, which is the figure that
sign-off's power and IR-drop checks take for it (36 mW for the 12). The
SRAM has an abstract model with typical-corner timing only. The power, the
IR drop and every timing figure that passes an SRAM are therefore
estimates.

7. Clock
========

The core clock enters on ``clk`` on the west edge (M4, y = 79.98 um),
just above the keep-out, and runs at 1.042 GHz (959.6 ps). ``cfg_clk``
enters on the east edge with the register port and runs at 100 MHz. The
top's core clock tree is the block's own (specification, section 8): a
root beside the pin, a trunk to the column between tiles 8 and 7, spines
along the channels and the south band, a driver beside each tile's clock
pin, and 17 taps whose leaf trees the tree builder makes, with delay
cells ahead of the taps and drivers to balance them.

The insertion delays below were measured by ``make clock-report``
(``scripts/clock_report.tcl``) on the final databases of run tile-6 and
run top-11, with the extracted wires and without derates. Skew is the
spread of the arrivals within a group. A tile's registers are given as
its clock pins plus the tile's own mean (274.0 ps at SS, 145.4 ps at FF).

=============================  =====  ======  ==============================  =======
Group                          Pins   Corner  Insertion delay min, mean, max  Skew
=============================  =====  ======  ==============================  =======
tile registers (tile-6)        7,692  SS      254.6, 274.0, 289.5 ps          34.9 ps
tile registers (tile-6)        7,692  FF      136.3, 145.4, 155.5 ps          19.2 ps
top registers on clk           4,120  SS      678.8, 696.4, 746.5 ps          67.8 ps
top registers on clk           4,120  FF      365.4, 392.0, 418.5 ps          53.1 ps
lane port registers            1,009  SS      693.7, 712.4, 746.5 ps          52.8 ps
lane port registers            1,009  FF      381.3, 393.2, 408.8 ps          27.5 ps
stub port registers            216    SS      695.7, 707.9, 720.3 ps          24.6 ps
stub port registers            216    FF      396.1, 406.0, 418.5 ps          22.4 ps
strip registers behind gates   926    SS      683.2, 693.5, 731.6 ps          48.5 ps
strip registers behind gates   926    FF      386.7, 393.1, 406.6 ps          19.9 ps
top registers on cfg_clk       89     SS      70.5, 172.1, 198.6 ps           128.1 ps
tile clock pins                12     SS      414.2, 431.6, 461.5 ps          47.4 ps
tile clock pins                12     FF      240.9, 245.5, 254.6 ps          13.6 ps
tile registers in the top      12     SS      688.2, 705.6, 735.5 ps          47.4 ps
tile registers in the top      12     FF      386.3, 390.9, 400.0 ps          13.6 ps
SRAM clock pins                12     SS      593.6, 612.4, 645.9 ps          52.2 ps
SRAM clock pins                12     FF      335.1, 341.3, 350.4 ps          15.3 ps
=============================  =====  ======  ==============================  =======

Each tap's leaf tree spreads its registers by 0.1 to 12 ps, and each clock
gate's registers are a group of the balance. The strip's gated registers
spread over 48.5 ps at SS (26.2 ps on run top-10). The top's registers
spread over 67.8 ps at SS, most of it the lane port tap of band 0, whose
registers are aimed at the mean at FF and come out at 744.5 ps at SS.
The tiles' registers lie 9.2 ps after the mean of the top's registers at
SS and 1.1 ps before it at FF. Sign-off's clock check, which holds the
registers on port paths to the mean at every corner, passes. The chip's
clock tree can take the mean of the top's registers, 696.4 ps at SS and
392.0 ps at FF, as the block's insertion delay.

Flat timing picks the port budgets' reference register among all
registers, the tiles' included. On run top-10 that register's late
arrival at SS lies 36.9 ps after that of the top's own reference, so
every input budget starts that much later in flat timing than at the
top's sign-off. Sign-off, in turn, read the path from the strip's stub
registers into tile 0 43.7 ps slower than the layout's own extraction,
32.3 ps of it in the launch clock through the strip's tap. The routed
repair keeps 45 ps more setup on the port registers and the paths into
the tiles, the larger of the two; no other margin is kept beyond the
constraints' own, except the final hold touch-up's
20 ps at scan-in pins and at the ends reached from or reaching the ports,
which covers the difference between the layout's extraction and
sign-off's (up to 20 ps measured on run top-9).

8. Resets
=========

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port's
configuration side. Both are active low, enter on the east edge, may be
asserted at any time and are released through a synchronizer in their own
domain. Each synchronizer is followed by two plain flops, so that every
other register sees the reset assert and release on clock edges
(specification, section 8). Their timing at the block's pins is constrained
only to the first flop (959.6 ps, no hold).

The two resets need no order, and each may be asserted alone. Each
domain's clock must run while its reset is low, because the registers
behind the synchronizers take the reset on clock edges. The shortest pulses simulated are six core
cycles for ``rst_n`` and four ``cfg_clk`` cycles for ``cfg_rst_n``, and the
start-up sequence of the testbench holds both low together and releases
``cfg_rst_n`` first. After ``rst_n`` rises, the top's units leave reset
six ``clk`` edges later (synchronizer, two reset flops, region register),
and the tiles one edge after them. ``mu_valid`` is low from the third core
cycle that starts after ``rst_n`` falls. After a core reset the block sends
no muon until the host has loaded the parameters and set ``RUN``, and the
window SRAMs keep their contents. The interface document, section 5,
gives what each reset does at the ports.

9. Scan
=======

Every register of the block is on a scan chain, except the two flops of
each reset synchronizer and the first stage of each handshake
synchronizer, six flops in all. The chains are listed below, with their
lengths in the netlists of run tile-6 and run top-11.

======  ========================  =======  =====  ========
Chain   Registers                 Clock    Flops  Polarity
======  ========================  =======  =====  ========
2k + c  chain *c* of tile *k*     clk      3,846  true
24      the top's own registers   clk      4,117  inverted
25      the register port's side  cfg_clk  86     true
======  ========================  =======  =====  ========

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]`` (26 chains, pins on
the east edge). In shift mode ``scan_en`` is 1 and both clocks run at
100 MHz. The clock gates' test enable is ``scan_en``, so every gated
register shifts. Each stage is an ASAP7 scan flop that drives only its
inverted output, so a chain of odd length delivers the complement of what
was shifted in. The tile chains pass only buffers between the ports and
the tile pins. The flush through every chain was simulated on the placed
netlists of runs tile-6 and top-11 (``make scan-shift-tile scan-shift-top``
in ``make signoff``, every chain passed).

10. Port budgets of the top
===========================

Every port budget counts from the mean clock arrival at the block's
registers, so the chip's delay to or from a pin must fit the budget with
the chip's clock taken at that mean. The functional-mode budgets are
listed below. Each input is assumed to be driven by a ``BUFx2`` cell and
each output to drive 5 fF. The clock uncertainty is 30 ps for setup and
10 ps for hold, with 5% derates (10% on the SRAM).

==============================================  ======  ===  ========  ========
Ports                                           Clock   Dir  Max (ps)  Min (ps)
==============================================  ======  ===  ========  ========
``trk_sof``, ``trk_valid``, ``trk_data``        clk     in   430       0
``stb_valid``, ``stb_data``                     clk     in   400       0
``mu_valid``, ``mu_data``                       clk     out  500       0
``cfg_req``, ``cfg_we``, ``cfg_addr``,          cfg     in   4500      0
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                      cfg     out  4500      0
``scan_in[24:0]``                               clk     in   400       0
``scan_in[25]``                                 cfg     in   400       0
``scan_out[24:0]``                              clk     out  500       0
``scan_out[25]``                                cfg     out  500       0
``rst_n``, ``cfg_rst_n``                        --      in   959.6     --
==============================================  ======  ===  ========  ========

In functional mode the scan ports are held to their hold budgets only,
because ``scan_en`` is low. In scan shift mode both clocks have a 10 ns
period, and every data port has a 4000 ps maximum and a 0 ps minimum in
both directions. The same budgets are set in the sign-off configuration
of the top. The reset budget is a maximum delay to the first flop of the
synchronizer, apart from the clock.

11. Latency
===========

The first muon of a crossing is on ``mu_data`` 43 core cycles after the
crossing's first track word was on ``trk_data`` (cycle 0, marked by
``trk_sof``), and muon *i* of the crossing in cycle 43 + i. The latency is
the same for every crossing and within the bound of 52. The testbench
checks it on every crossing that sends a muon. The register stages that
make it up are given in the stage table (Fruiteater-TMC stage table).

12. Clone record
================

A register is cloned only when a placed-timing path calls for it. The
copies made in the RTL are listed below, each with the path of the placed
top that caused it. Both paths come from run top-1 (commit 33eca57, slow
corner, placement of the planned schedule), before the stages of the stage
table were added.

=====================================  ======  ==================================================  =========
Cloned register                        Copies  Placed path that caused it                          Slack
=====================================  ======  ==================================================  =========
staged core reset, one register for    8       ``u_core_reset.sync_rst_n`` to ``u_tile_10/rst_n``  -542.9 ps
each region (``u_reset_row_0`` to
``_2``, ``u_reset_lane_in``,
``u_reset_stub_north``, ``_south``,
``u_reset_mu_out``,
``u_reset_cfg_port``)
last stub broadcast stage, one for     4       ``u_stub_route.g_channel[0].drive_word[96]`` to     -361.8 ps
each space (``u_stub_band_n``,                 ``u_tile_10/stb_data[114]``
``u_stub_channel_n``, ``_s``,
``u_stub_band_s``)
=====================================  ======  ==================================================  =========

The stub router's two channels each keep their own copy of the arrival
cycle (``accept_cycle``, ``relay_cycle``, ``drive_cycle``) and their own
reset, so that placement can keep the channels apart. No placed path is
recorded for that copy, which was made with the channels. Other repeated
registers carry different data (one parameter strobe and one first slot
for each tile, one muon OR stage for each row), or are copies that the
schedule needs rather than timing (the tile's stub identifier copy and its
owner and survivor copies at the export, specification, section 7).

The layout tool's repair made no clones at either level. Every repair pass
in the logs of run tile-3 (floorplan, clock tree and global route) and of
run top-5 (placement, clock tree, the routed repair and the clock slew
fix) reports no cloned gates; the repair tables in the logs of runs top-8 and top-9
(clock tree, routed repair) show no cloned gate either, run tile-5's logs
were not searched again, and neither final netlist holds an instance
named as a clone or copy. The repair inserts and sizes buffers only.

The specification (section 7) calls the prediction registers cloned: the
plan gave each station's comparator group its own copy. Each station
already has its own prediction registers (``u_prop.pred_phi`` and
``pred_eta``, one set for each of the four stations), which drive only
that station's S comparators, so no further copy was made. The placed tile
gave these paths 15.6 ps of slack after global placement
(``u_prop.pred_phi[0]`` to ``u_match.in_window[2]``), and the routed tile of
run tile-3 gives the comparison stage 22.3 ps (``u_prop.pred_phi[32]`` to
``u_match.in_window[7]``, stage table, section 3.1). Neither synthesis
nor the layout tool's repair clones registers: both keep every register of
the RTL by name.
