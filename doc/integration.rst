.. ===========================================================================
.. integration.rst : lane tile boundary, floorplan and hand-off notes
.. ===========================================================================

=============================================
Fruiteater-TMC integration notes
=============================================

1. Lane tile boundary
=====================

The lane tile ``tmc_tile`` is hardened once and placed 12 times in
``tmc_top``. Every tile input and output is registered inside the tile,
except the SRAM read data, which the tile's window register takes directly
from the SRAM pins. The tile does not know its lane number; the top adds it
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
``dup_*`` outputs are valid in pin cycle 34, and the ``tmc_dedup`` unit
between two tiles registers its cancels at the end of that cycle. The
cancels are on the ``dup_cancel`` pins in cycle 35 and the tile takes them
at the end of it. The tile applies them and counts its survivors in cycle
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
the cancel registers of the ``tmc_dedup`` unit between the two tiles, whose
identifier and quality comparisons and about 50 um of wire have the whole
600 ps. A tile pin-to-register path holds an input buffer and a flip-flop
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
band for the lane port registers and the north row's pair units, the
south band for the south row's stub half, pair units and muon OR. The
middle and south rows end 11.064 um short of the east edge. That gap is
kept free of cells, for the ``mu_*`` pins and the strip's feeds to the
south spaces.

3.3 Channel wiring
------------------

The top's horizontal wires run in the four spaces between and beside the
tile rows, and in the tiles' two M6 corridors, because the tiles use M1 to
M6 elsewhere and M7 is vertical. Each 11.928 um row channel offers 765
horizontal tracks on M2, M4 and M6, and about 600 after the router's margin
(25% on M2, 15% on M4 and M6). Each corridor adds about 185 M6 tracks over
every tile row, and the SRAMs leave M5 to M7 free.

Each space carries one half of the stub broadcast, which two rows share in
the row channels, the duplicate buses of the pair units that stand in it,
and the muon words of the rows whose south pins face it. The nets that
cross each space at cuts every 40 um after placement (run top-4 of the run
records) are given below, counted by the flow's placement checks.

=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Space          40    80    120   160   200   240   280   320   360   400   440
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
north band     368   477   507   571   591   535   547   408   551   644   686
north channel  145   389   257   309   354   393   467   370   558   363   639
south channel  0     389   431   233   369   332   533   479   371   178   480
south band     --    104   173   247   332   329   294   260   271   277   297
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The north band offers 922 tracks and the south band 693. The largest
counts stand where the north channel and the north band meet the strip,
which every row's muon words, counts and first slots and the stub and
register logic reach. The global route after the clock tree still ends
with overflow there (about 12,700 tracks, mostly single tracks on short
gcell edges), and detailed routing clears it with no violation left. The
layout of run top-5, whose global route after the tree overflowed by
28,566 tracks, kept 15 router faults at the strip's west edge, where the
strip's small cells are packed against the region's edge. The
congestion map below, from the placement checks of the same run, marks the
gcell edges on which the global route overflows, over the macro outlines.

.. image:: images/tmc_top_congestion.png
   :width: 100%

4. Clone record
===============

A register is cloned only when a placed-timing path calls for it. The
clones so far are listed below, each with the path of the placed top that
caused it (slow corner, first placement of the planned schedule, before the
stages of the stage table were added).

=====================================  ========  ==================================================  =========
Cloned register                        Copies    Placed path that caused it                          Slack
=====================================  ========  ==================================================  =========
synchronized core reset                8         ``u_core_reset.sync_rst_n`` to ``u_tile_10/rst_n``  -542.9 ps
(``u_reset_row_0..2``, ``u_reset_*``)
second stub broadcast stage            3         ``u_stub_route.g_channel[0].drive_word[96]`` to     -361.8 ps
(``u_stub_row_0..2``, now the four                ``u_tile_10/stb_data[114]``
``u_stub_half`` copies)
=====================================  ========  ==================================================  =========

The plan called for cloning the tile's prediction registers, one copy for
each station's comparator group. Each station already has its own
prediction registers, which drive only that station's S comparators, and
the placed tile gives these paths 15.6 ps of slack after global placement
(``u_prop.pred_phi[0]`` to ``u_match.in_window[2]``), so no further copy
was made. Neither synthesis nor the flow's repair clones registers: both
keep every register of the RTL by name.
