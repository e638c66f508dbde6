.. ===========================================================================
.. top_congestion.rst : channel congestion of the placed top
.. ===========================================================================

=============================================
Top level, channel congestion
=============================================

1. Run
======

``make place-top``, ``make cts-top`` and ``make route-top`` at commit
78b0a45 with the placement changes of section 3, four threads, on the
netlist and tile views of the previous top run. The global route of the
placed top is the one that the placement checks make. Routing stopped at
global route, which still ends with overflow.

The 11.3 um between two tile rows hold 725 horizontal tracks on M2, M4 and
M6. With 25% held back on every layer, 544 of them are left for the router.
Every tile pin except the SRAM port is on the tile's north edge, so the
north band serves row 0, the north channel row 1 and the south channel
row 2. Each of these spaces carries its own row's stub broadcast, muon
words, pair-unit buses and parameter bus.

2. Cause
========

Before the change the stub receiver, stub router, register port and muon
output were spread over the east half of the die, and their own wiring
filled the east ends of both channels. The row stub stages and the pair
units of two rows stood where the placer put them, so that two 192-bit dup
buses shared long stretches of the south channel. The nets across the worst
cuts are listed below by interface. A net counts at the tile pin that it
drives or loads, through repair buffers, and otherwise by the unit that
drives it.

=========================  =====  ============================================================
Cut                        Nets   Largest interfaces
=========================  =====  ============================================================
north channel, x 266.3     606    stb_data 275, dup 92, cand 77, parameter bus 31,
                                  strip logic and OR outputs about 60
north channel, x 435.3     653    dup 241, stub receiver to router 157, register port 106,
                                  stb_data 69
south channel, x 266.3     652    dup 267, stb_data 198, cand 47, OR outputs 48
south channel, x 435.3     673    dup 319, stb_data 206, cand 42, scan 28, parameter bus 27
=========================  =====  ============================================================

3. Changes
==========

The placement regions were changed as listed below. The tiles, their pins,
the RTL and the router settings are unchanged.

=====================  ==========================================================================
Cells                  Region
=====================  ==========================================================================
strip logic            stub receiver, stub router, register port and muon output in the east
                       strip, from the foot of row 1 up to the lane port registers
stub stages            rows 0 and 1 at the west edge of the strip, level with the space above
                       their row, and row 2 at the east end of the south channel
pair units, two rows   straight below the upper tile's dup pins, so that its bus drops over
                       that tile on M7 and only the lower tile's bus runs along the channel.
                       Sized for quarter density, so that the drop spreads over twice the
                       width of the pins.
pair units, one row    midway between the two tiles, moved west past a unit of two rows
muon OR stages         in the space above each row where the pair channel meets it, east of
                       the pair unit there
=====================  ==========================================================================

The placement checks now also list the crossing nets of each cut by
interface.

4. Results
==========

The figures before and after the change are compared below, at the slow
corner. Overflow is counted in tracks over the gcell edges that lack them,
at the global route of the placement checks.

=================================  ===============  ===============
Figure                             Before           After
=================================  ===============  ===============
north channel nets, x 42.5         450              353
north channel nets, x 169.5        402              383
north channel nets, x 266.3        606              517
north channel nets, x 393.3        625              488
north channel nets, x 435.3        653              660
south channel nets, x 42.5         217              327
south channel nets, x 169.5        505              464
south channel nets, x 266.3        652              680
south channel nets, x 393.3        484              482
south channel nets, x 435.3        673              706
pair channel 0 nets                295              137
pair channel 1 nets                594              436
pair channel 2 nets                217              115
overflow, band (H)                 3,979            353
overflow, north channel (H)        40,299           26,676
overflow, south channel (H)        51,989           56,705
overflow, pair channel 1 (V)       10,167           676
overflow, over macros (V)          3,352            609
overflow, whole die                313,863          184,180
gcell edges short of tracks        144,447          72,686
die above routable capacity        20.1%            11.7%
repair buffers at placement        7,348            3,221
clock skew (clk)                   270 ps           260 ps
setup after clock tree             +26.1 ps         +24.8 ps
hold after clock tree              +15.0 ps         +15.0 ps
hold buffers                       7,566            7,091
=================================  ===============  ===============

The crossings after the change, from the placement checks:

::

  interface       north_channel  x   266.3  stb_data 263, cand_data 60, u_mu_row_1 46, u_mu_row_0 46, ...
  interface       north_channel  x   435.3  stb_data 250, dup_id 129, dup_quality 65, other 42, ...
  interface       south_channel  x   266.3  stb_data 187, dup_id 183, dup_quality 153, cand_data 46, ...
  interface       south_channel  x   435.3  stb_data 207, dup_id 134, dup_quality 119, other 77, ...
  interface       pair_channel_1 y   152.0  dup_quality 148, dup_id 133, trk_data 78, par_wdata 20, ...

The strip logic has left the channels, the north channel's east end now
carries only row 1's traffic, and the pair channel of row 1 is nearly clear.
The overflow of the whole die fell by 41% and the share of the die above
capacity by two fifths. The south channel got worse, because it now holds
the whole of row 2's stub stage output and the two-row pair units. The
nets marked other are driven by cells outside the named units, such as
those of the dissolved pair units, and were not broken down further.

After the clock tree and its 7,091 hold buffers, the global route of the
routing step ended with 185,907 tracks of overflow and 14.3% of the die
above capacity, and routing stopped there. Its tightest spot is the east
end of the south channel at the foot of lane 4's tile, where row 2's stub
stage output, lane 5's dup bus and the pair unit of lanes 4 and 5 meet.

The clock-tree repair ended at +24.8 ps. An earlier placement with the
two-row pair units at half density ended at -47.7 ps, all of it at the
cancel registers of the pair units of lanes 10 and 11, whose lower tile's
bus runs 70 um along the channel. There the routing step's global route
was tightest at the east edge of lane 8's tile, where that tile's dup bus
drops on M7 beside pair channel 1, which led to the quarter density. A
trial with 15% held back on M4 to M7 instead of 25% cut the gcell edges
short of tracks by 3% only, and that setting was not kept.

5. What remains
===============

Each channel still carries its row's stub broadcast (256 wires along the
whole row), one dup bus of 192 wires over most of its length, 65 to 130
muon wires and the parameter bus, about 560 to 620 wires against 544 usable
tracks. The south row is shifted 70 um east of the upper rows for the PLL
keep-out, so the four pairs between rows 1 and 2 each need a 192-bit run
along the south channel, and the two pairs inside row 2 have their dup pins
170 um apart. No placement of the row units brings these below the tracks
available, because the stages and pair units only choose which stretch of
the channel the buses share.

A global route of the placement of the 15% trial, with M8 open to signals,
ended with 272 gcell edges over the held-back capacity by 295 tracks in
all, none beyond its full track count. M8 carries only the 1.6 um supply
straps every 21.6 um, so it has room for horizontal wiring over the tiles.
That changes the layer plan of the floorplan section of the specification
and was not adopted.

Within the present layer plan the remaining steps are tile pin and RTL
changes, none of which was tried:

* a stub broadcast that two rows share in one channel, which needs a stage
  shared by two rows and stub pins on both tile edges;
* dup pins moved toward each tile's SRAM side, which brings the pairs
  inside a pair of tiles from 170 um to about 80 um apart, but the pairs
  across a pair channel from 50 um to about 140 um.

The cancel paths of the pair units of lanes 10 and 11 reached -47.7 ps in
one placement and need watching. Detailed routing, the final timing and
sign-off were not run.

6. Trial with the stub stages in the band
=========================================

A further trial (not kept) placed all three row stub stages in the north
band, centred over their rows, so that each row's broadcast would run in the
band and drop onto its tiles on M7. The placement checks' global route
started at 1,100,685 tracks of overflow (against 303,575 with the committed
regions) and still held 955,704 after five of its iterations, when the run
was stopped: the band and the M7 columns over the north row then carry all
three rows' broadcasts. A first version that put the row OR stages in the
band as well failed detailed placement (1,764 sites short in the band's
regions).
