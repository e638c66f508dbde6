.. ===========================================================================
.. spec.rst : specification of the track-to-muon correlator
.. ===========================================================================

=============================================
Fruiteater-TMC track-to-muon correlator
=============================================

1. Description
==============

Fruiteater-TMC is the track-to-muon correlator of a level-1 muon trigger
ASIC. It covers the whole detector as 12 lanes of 30 degrees in azimuth. In
every bunch crossing (26 core cycles at 1.042 GHz) each lane delivers up to
24 tracks, and four station links deliver the muon stubs of the next
crossing. Each track is propagated to the four stations, scored against the
stubs held for its lane, and kept as a muon candidate when its quality is
high enough. Stubs claimed by two tracks go to the better one, and copies of
one muon in neighbouring lanes are cancelled. The first 24 surviving muons
of a crossing leave on one 64-bit stream, each with an isolation sum, at a
fixed latency of 43 cycles.

The design has two levels. The lane tile ``tmc_tile`` does all the work of
one lane and is hardened once and placed 12 times. The top ``tmc_top``
holds the tiles, one 256 x 128 window SRAM (``fakeram_256x128``) for each
lane, the port registers, the stub distribution, the output stream and the
register port. The requirements place the cancellation of duplicates
between lanes at the top. Its comparison stands instead in the tile of the
pair's lane (k + 1) mod 12, with the previous lane's export wired to it
across the top, because the top's channels could not route the comparison
units and their buses (design review row DR-18).

The ports, word formats and registers are given in the interface document
(Fruiteater-TMC interface). The bit-exact C++ model in ``model/`` follows
this specification, and the testbench compares the RTL with it.

2. Parameters and sizes
=======================

The sizing parameter and the main sizes are given below.

==========================  ======  ===============================================
Name                        Value   Meaning
==========================  ======  ===============================================
``STUBS_PER_STATION`` (S)   3       stub slots per station in each tile (range 2 to 4)
lanes                       12      tiles, window SRAMs and track ports
stations                    4       stub links
tracks per lane             24      per crossing, one per cycle in cycles 0 to 23
crossing                    26      core cycles
latency L                   43      cycles from a crossing's cycle 0 to its first muon
muons per crossing          24      at most
==========================  ======  ===============================================

``STUBS_PER_STATION`` is set in the package ``tmc_pkg`` and read by both
levels and by the model.

3. Arithmetic
=============

All values are two's complement or unsigned integers. The following rules
hold everywhere, so that the RTL and the model agree bit for bit.

* A product is formed exactly and then shifted right arithmetically, which
  truncates toward minus infinity. Nothing rounds.
* A sum is formed exactly and then saturated to its stated width.
* A magnitude is formed exactly and then saturated to its stated width.
* ``sat_s(x, n)`` clamps to the signed range of *n* bits, ``sat_u(x, n)``
  to 0 to 2^n - 1, ``min`` and ``clamp`` are the usual functions.
* An azimuth is a 14-bit full-circle code. A lane-local azimuth is the
  difference from the lane centre taken modulo 2^14 and read as a signed
  14-bit value (``wrap14``). This is the only modular operation.

4. Window table
===============

Each window SRAM holds the same table of 256 words. The word read for a
track is at address ``{curv[15:12], eta[11:8]}`` (curvature bin in the
upper four bits, pseudorapidity bin in the lower four). Each 128-bit word
holds one 32-bit field for each station *s*, in bits 32s+31 to 32s.

=======  =====  ============  ===================================================
Bits     Width  Field         Meaning
=======  =====  ============  ===================================================
11:0     12     ``off``       signed azimuth offset at the station
19:12    8      ``hw_phi``    azimuth half-width of the window
25:20    6      ``hw_eta``    pseudorapidity half-width of the window
31:26    6      ``rsig``      reciprocal multiple-scattering sigma
=======  =====  ============  ===================================================

Tables are loaded and read back through the register port while the block
is idle. A table command made while the block is not idle is refused in
``cfg_port`` and never reaches a tile, so while the block runs every SRAM
cycle belongs to the tracks. The SRAM has a typical timing view only.

5. Processing in a lane tile
============================

5.1 Track intake
----------------

A track of lane *k* is taken when its valid bit is high in cycle 0 to 23
of a locked frame while ``RUN`` is in effect. Its slot *t* is its cycle.
The tile converts its azimuth to lane-local form once::

    phi_loc = wrap14(phi - LANE_CENTER[k])

5.2 Stubs held for a crossing
-----------------------------

Lane *k* accepts a stub word when ``RUN`` is in effect and::

    wrap_u14(phi - ACCEPT_LO[k]) <= ACCEPT_WIDTH[k]

where ``wrap_u14`` is the difference modulo 2^14 read as unsigned. The
accept test is made at the top for every word and lane.

Each tile has S slots per station in each of two banks. The fill bank
takes the accepted stubs of crossing *n* as they arrive, per station in
arrival order (word 0 before word 1 within a cycle), until its S slots are
full. Later stubs of that station and crossing are dropped. Each held stub
keeps ``phi_loc = wrap14(phi - LANE_CENTER[k])``, ``eta`` and its
identifier (cycle of arrival 0 to 25, word 0 or 1). Between the last track
comparison of crossing *n* - 1 and the first of crossing *n*, the active
bank takes the fill bank and the fill bank starts empty for crossing
*n* + 1. Every track of crossing *n* is compared with the active bank of
crossing *n* only.

5.3 Propagation
---------------

For each station *s* the window word gives ``off``, ``hw_phi``, ``hw_eta``
and ``rsig``. The predicted position is::

    bend     = (curv * KPHI[s]) >>> 8                (16 x 10 bits)
    pred_phi = sat_s(phi_loc + bend + off, 16)
    zterm    = (z0 * KETA[s]) >>> 6                  (10 x 10 bits)
    pred_eta = sat_s(eta + zterm, 12)

5.4 Stub comparison and score
-----------------------------

For each held stub *j* of station *s*::

    adphi = sat_u(|stub.phi_loc - pred_phi|, 9)
    adeta = sat_u(|stub.eta - pred_eta|, 7)
    in_window = held(j) and adphi <= hw_phi and adeta <= hw_eta
    cost = sat_u((adphi * rsig) >> 5, 8)             (adphi < 256 in the window)

The best stub of station *s* is the in-window stub of least cost, the
lowest slot on equal cost. The station term is::

    T[s] = 255 - cost(best)   if station s has an in-window stub (matched)
    T[s] = 0                  otherwise

5.5 Quality and candidates
--------------------------

::

    Q = sat_u(T[0] + T[1] + T[2] + T[3], 9)

The track is a candidate when at least one station is matched, ``Q >=
QMIN`` and ``tq >= TQMIN``. A candidate's matched stubs are the best stubs
of its matched stations.

5.6 Shared stubs in a lane
--------------------------

The tile keeps an owner for every held stub of the crossing, in track
order. A candidate takes each of its matched stubs that has no owner, or
whose owner's quality is strictly lower than its own. On equal quality the
earlier track keeps the stub. After the crossing's last track, a candidate
survives when it owns every stub it matched.

5.7 Duplicates between lanes
----------------------------

Lanes *k* and (k + 1) mod 12 overlap in azimuth, so both can hold a stub
and both can produce a muon from it. For each pair of adjacent lanes and
each station, every held stub of one lane whose owner survived is compared
with every such stub of the other (S x S comparisons). Two stubs with the
same identifier make the two owners duplicates. The owner of lower quality
is cancelled; on equal quality the owner in lane (k + 1) mod 12 is
cancelled. All 12 pairs decide at once from the survivors of section 5.6,
so a cancelled candidate still cancels in its other pair. The pair of lanes
11 and 0 is treated like the others.

5.8 Isolation
-------------

Each tile keeps a map of its lane's taken tracks for each crossing, in 4
azimuth columns by 8 pseudorapidity rows. Every taken track adds its coarse
pT to one bin::

    ptc = pt[15:8]
    col = clamp((phi_loc >>> 9) + 2, 0, 3)
    row = clamp((eta >>> 7) + 4, 0, 7)
    bin[col][row] = sat_u(bin[col][row] + ptc, 8)

The isolation of a surviving candidate is the sum of the bins of the 3 x 3
block centred on its own bin, counting only bins inside the map, less its
own coarse pT::

    iso = min(63, sum - ptc)

The sum always includes the candidate's own contribution, so the
difference is never negative.

The row depends on the pseudorapidity alone. The candidate buffer stores a
track's column with its other fields and takes the row again from the
stored pseudorapidity when the candidate is read out.

5.9 Output order
----------------

Each tile counts its survivors after cancellation (0 to 24). The top gives
lane *k* its first output slot, ``first[k] = min(24, sum of the counts of
lanes 0 to k - 1)``. The tile sends its survivors in track order in slots
``first[k]`` onward, up to slot 23. Slot *i* is at the ports in cycle
L + i of the crossing. The top adds the lane number to each muon word.

6. Top functions
================

``lane_in`` registers the track ports in a band along the north edge and
keeps the frame: the phase counter, the lock, the ``RUN`` masking and the
two counters. It sends each tile its track word with a crossing strobe in
the tile's track-0 cycle.

``stub_rx`` registers the stub links. ``stub_route`` computes the accept
bits of every word for every lane and broadcasts each word in a 32-bit form
(``phi`` 14 bits, ``eta`` 12 bits, cycle 5 bits, word 1 bit) over two
pipeline stages, one for stations 0 and 1 and one for stations 2 and 3. A
third stage ``stub_half`` drives the tiles from each horizontal space of
the floorplan, with one station pair's half of the words. The tile takes
stations 0 and 1 on its north edge and stations 2 and 3 on its south edge,
and the middle row of tiles is mirrored north to south, so each row channel
serves the two rows beside it with one half. The four copies are listed
below. Each tile gets the shared words and its own eight valid bits.

=====================  ===============  ===================================
Stage                  Words            Tiles
=====================  ===============  ===================================
``u_stub_band_n``      stations 0, 1    north row, from the north band
``u_stub_channel_n``   stations 2, 3    north and middle rows
``u_stub_channel_s``   stations 0, 1    middle and south rows
``u_stub_band_s``      stations 2, 3    south row, from the south band
=====================  ===============  ===================================

The duplicate check of section 5.7 (``dedup``) for lanes *k* and
(k + 1) mod 12 stands in the tile of lane (k + 1) mod 12. Each tile exports,
for every slot, whether a survivor owns it, the owner's quality and the stub
identifier (``dup_*``) to the next lane's tile, and takes the previous
lane's export (``dup_prev_*``) unregistered into its own check, the only
tile inputs besides the SRAM read data that no register takes at the pin.
The check registers one cancel bit for every slot of both lanes. The
previous lane's bits return on ``dup_prev_cancel`` to that lane's
``dup_cancel``, and each tile applies the OR of the bits from its own check
and from the next lane's tile. The top only wires the neighbouring tiles
together.

Cycle 34 runs from the export register of one tile, across the top, to the
cancel register of the next. The tile's port budgets split it in three: the
export leaves its pin at most 330 ps after the clock (output delay 600 ps),
the top's wire and repeaters bring it to the next tile's pin by 600 ps
(input delay 600 ps), and that tile's comparison has the remaining 330 ps
less its setup. The longest pairs are lanes 3 to 4 and 11 to 0, whose
exports cross two tile heights on M7 (about 270 um); the shortest face each
other across the 12 um channel between the pairs. The minimum input delay
is 0, so each tile pads its own hold behind the ``dup_prev_*`` pins, and
the flat timing of the whole block checks all 12 pairs at SS and FF.

``mu_row`` is one OR stage for each row of tiles, placed at the row. It
ORs the muon words of its four tiles, adds the lane number of the tile that
drove the word and registers the result. ``mu_out`` registers the survivor
counts, returns the first slots from a register, and ORs the three rows'
words into the output register. It holds the muons of the frame-locking
crossing back.

The tile rows are listed below, with their lanes from west to east.

=====  ==========  ==============
Row    Position    Lanes
=====  ==========  ==============
0      north       0, 1, 2, 3
1      middle      11, 8, 7, 4
2      south       10, 9, 6, 5
=====  ==========  ==============

``cfg_port`` receives the register port on ``cfg_clk``, passes each access
to the core through a four-phase handshake with two-stage synchronizers in
both directions, and holds the registers in the core domain. The
configuration side lowers its request level as soon as it takes the
acknowledge, and the core side starts no access for 32 core cycles after a
core reset. An acknowledge that the reset catches on its way out therefore
lowers the request before the core could start the access again, and the
read data stay put until the configuration side has sampled them. Coefficient,
threshold and lane-centre writes go to the tiles over the parameter bus;
table words go to the tiles as four staged 32-bit words and a write or read
command.

7. Schedule
===========

The schedule is given below. Cycle 0 is the cycle of a crossing's first
track word at the ports, and track *t* runs *t* cycles later. The latency L
is 43 and is the same for every crossing. The stage table (Fruiteater-TMC
stage table) lists every register stage of the track and stub paths and the
cause of each stage added to the planned schedule.

=======  ===========================================================
Cycle    Stage
=======  ===========================================================
0        lane port register (top)
1        track input register and SRAM address register (tile)
2        SRAM clocked at the end of the cycle
3        SRAM read data into the tile's window register
4, 5     propagation: products, then sums into the cloned prediction registers
6        stub comparison against the active bank
7, 8     score terms, best stub per station
9        quality, candidate write, ownership update
32       last track's candidate (9 + 23)
33       resolution of shared stubs, slot export register
34       stub slots compared and registered in the next lane's tile (``dedup``)
35       cancellation back to the previous lane's tile
36       cancels applied, survivors counted
37       survivor counts into the ``mu_out`` count registers
38       prefix sum into the first-slot register
39       first output slot back to the tile
40       isolation and muon word into the tile's output register
41       row OR stage and lane number
42       OR of the three rows into the output register
43       first muon word at the ports
=======  ===========================================================

The tile primes its readout in cycles 37 to 39, so the first survivor's
entry and isolation sums are ready when the first output slot arrives.
Slot *i* leaves the tile in cycle 41 + i and the ports in cycle 43 + i.

The stubs of crossing *n* arrive at the ports in cycles -26 to -1. After
the port register, the accept bits and three broadcast stages they are on
the tile pins in cycles -21 to 4, and the tile's fill register takes each
one at the end of its pin cycle, the last at the end of cycle 4. The first
stub of crossing *n* + 1 is on the tile pins in cycle 5. The active bank
therefore takes the fill bank at the end of cycle 5, and at the same edge
the fill bank starts empty and takes that stub. The swap falls two cycles
after the previous crossing's last comparison (track 23, cycle 3) and just
before this crossing's first (cycle 6). A stage added on the stub path
therefore needs a matching stage on the track path before the comparison,
while up to two stages can be added on the track path alone. The candidate
buffer and the pT map have three banks, selected by the crossing number
modulo 3, so stages can be added after cycle 9 without overlap between
crossings.

The next crossing takes over the ownership table in cycle 35, a cycle
before the cancels are applied, so the tile copies the owners and the
surviving candidates of its crossing at the export in cycle 33. The stub
identifiers that the export sends come from a second copy, which the swap
loads from the active bank in cycle 31 and which then holds the crossing's
identifiers until cycle 57. The owners' qualities are read from the
ownership table itself in cycle 34, one cycle before the next crossing's
first update. A stage added anywhere before the duplicate comparison
therefore needs the qualities copied at the export too, and the export
must stay before cycle 35.

8. Resets, clocks and scan
==========================

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration
domain. Each is asserted asynchronously and released through a reset
synchronizer in its domain; the interface document (section 5) gives what
each does alone. Only the reset synchronizers use asynchronous resets,
because ASAP7 scan flip-flops have none.

A synchronizer's output falls as soon as its reset input does, at any
time in the clock cycle. Each synchronizer is therefore followed by two
plain flip-flops (``u_core_reset_stage``, ``u_cfg_reset_stage``). The first
takes the fall at a clock edge and may go metastable, so it drives only
the second, and every other register sees the reset assert, as well as
release, on a clock edge. A check of the RTL (``make reset-assert``) holds
every asynchronous flip-flop to this structure.

The staged core reset reaches each region of the die through a register
of its own, placed in that region, and is taken there as a synchronous
reset. The reset registers are listed below. The muon output register
alone is cleared by the staged reset directly, so that ``mu_valid`` is low
from the third core cycle that starts after ``rst_n`` falls, before any
other register of the pipeline is cleared. The two cycles before it carry
the normal results.

=======================  ==========================================================
Reset register           Loads
=======================  ==========================================================
``u_reset_row_0``        tiles of row 0, ``u_stub_band_n``, ``mu_row`` of row 0
``u_reset_row_1``        tiles of row 1, ``u_stub_channel_n`` and ``_s``, ``mu_row`` of row 1
``u_reset_row_2``        tiles of row 2, ``u_stub_band_s``, ``mu_row`` of row 2
``u_reset_lane_in``      ``lane_in``
``u_reset_stub_north``   north channel of ``stub_route`` (stations 0 and 1)
``u_reset_stub_south``   south channel of ``stub_route`` (stations 2 and 3)
``u_reset_mu_out``       ``mu_out``, except its output register
``u_reset_cfg_port``     core side of ``cfg_port``
=======================  ==========================================================

The top's units leave reset one cycle after the staged reset releases, and
the tiles, which register their reset once more, one cycle after that. A
``trk_sof`` in the first cycle after ``lane_in`` leaves reset sends its
crossing strobe to the tiles in the next cycle, which they take at their
first edge out of reset. A register access starts 32 cycles after the core side of
``cfg_port`` leaves reset at the earliest, well after the tiles have left it.

Registers are gated by ICG cells in a wrapper, with the test enable tied to
``scan_en``. The active stub bank, the fill bank, the candidate banks, the
pT map banks, the ownership table and the parameters are gated. Every
register is on a scan chain except the first stages of the synchronizers,
and each chain stays in one clock domain.

The core clock is distributed by a tree of the block's own, laid out from
the floorplan. Its root buffer stands beside the ``clk`` pin, west of the
middle row. A trunk of repeaters about 100 um apart runs up to the south
channel and east along it to the empty column between the middle row's
second and third tiles. There it splits north to the north channel, south
to the south band and east along the south channel, and each of these runs
on east and west in repeaters. The north channel west of the column is
fed up the space west of the middle row instead, the shorter way to the
western tiles, and the strip east of the north row has a node of its own
at its west side. Each tile's clock pin has a strong driver of its own
beside it, and each SRAM takes its clock from its tile's driver through a
delay cell and a buffer (section 7). The top's registers hang on taps,
which stand beside their spine node: five along the north band for the
lane port registers, one for the stub port registers, and for the clock
gates and the remaining registers one each per node they are nearest to.
The leaf trees under the taps are built by the tree builder.

Delay cells ahead of the taps and the tile drivers then bring each group
to its arrival, as listed below. Wire, delay cells and the tiles' own
trees do not scale alike between the corners, so each kind of group is
judged where it binds: the top's other registers at SS, where setup binds
between them, the port registers at FF, where their lead serves hold, and
the tiles at both. Aim is the arrival of the latest of the other
registers or tiles at SS. A tile's registers are reached through its
clock pin and the tile's own insertion delay, as its timing views give
it, and are aimed at the mean arrival of the top's registers, which is
the reference of the port budgets, so that flat timing sees the same
mean.

============================  ========================================
Group                         Arrival
============================  ========================================
other top registers, by tap   aim at SS
registers behind each clock   aim at SS, delayed at the gate's clock
gate                          pin; a gate does not set the aim
lane and stub port registers  the mean at FF, at least 10 ps after it
                              at SS
tile registers, by tile       mean of the top's registers at SS and FF
============================  ========================================

The tree builder does not balance the leaf trees behind the clock gates
against each other, so each gate's registers are a group of their own.
The balance ends when every group is within 4 ps of its arrival or no
delay cell, cell size or tap size brings it nearer. A gate whose tree is
late can only be met by the others, so a late gate stays late.

The targets of the built tree, measured on the routed layout by ``make
clock-report`` at SS, are listed below. The integration notes give the
arrivals measured.

================================  ==========================================
Group                             Target at SS
================================  ==========================================
top registers on ``clk``          spread at most 65 ps
registers behind the clock gates  spread at most 30 ps
lane and stub port registers      within 48 ps (5% of the period) of the
                                  top's mean at SS and FF
tile registers                    mean within 20 ps of the top's mean at
                                  SS and FF
================================  ==========================================

Every picosecond of insertion that two groups do not share carries the
5% derates on both sides of a path between them, which at FF the hold
repair pays in delay cells, mostly at the port registers.

The port registers have taps of their own so that they can be aimed apart
from the other registers. A lead before the mean would let their hold
against the inputs' zero minimum delay need less delay, but a port
register may lie no more than 48 ps (5% of the period) from the mean at
any corner, and the routed lane port taps came out up to about 40 ps
earlier against the mean than the balance estimated on placed wires. The
port taps are therefore aimed at the mean at FF and at least 10 ps after
it at SS, and each lane and stub input buffer is sized for its hold.

9. Floorplan
============

The die is a 1.6:1 rectangle with a 70 x 70 um PLL keep-out at the
southwest corner, free of cells and of routing on M1 to M7. Tiles route
M1 to M6. The top routes to M7 and carries its power mesh on M8 and M9.

The tiles stand in three rows of four, each with its window SRAM beside it,
pins facing the tile. The tiles of a pair are mirrored so that their SRAMs
stand back to back (tile, SRAM, SRAM, tile), and every gap between facing
macros and every channel is at most 12 um. The north row starts at the
west edge. The middle and south rows start east of the keep-out and stand
column over column, and the middle row is mirrored north to south. The
strip left east of the north row holds the stub, register-port and output
logic. Lanes take grid slots (row, column) in the cycle (0,0) (0,1) (0,2)
(0,3) (1,3) (2,3) (2,2) (1,2) (1,1) (2,1) (2,0) (1,0), so every pair of
adjacent lanes stands in neighbouring slots. Each row's reset register and
muon OR stage stand beside that row, and each ``stub_half`` stage in its
space. The duplicate exports run only between neighbouring tiles.

Track lanes enter on the north edge, stub links, the register port and the
scan ports on the east edge, and the muon stream leaves on the south edge
east of the keep-out. ``clk`` enters beside the keep-out.

The sizes that follow from the first synthesis are derived in the
floorplan section of the integration notes.

10. RTL freeze
==============

The RTL is frozen at commit bd3eead. The figures that the freeze fixes are
given below. Later RTL changes need a reason from a report, a review or a
failing test. Three changes have been made since. The first, for row DR-15
of the design review, added two plain flops after each reset synchronizer
(commit bb537f7); it touches the top only. The second, for row DR-18,
moved the duplicate check of lanes *k* and (k + 1) mod 12 from a unit of
the top into the tile of lane (k + 1) mod 12, after the top's global route
overflowed at those units (section 6); it adds the ``dup_prev_*`` ports to
the tile. With the check, the tile's synthesized cells filled 61.2% of the
frozen core, a miss of the target check. The third, for that miss, stores
no isolation row in the candidate buffer's 72 entries and takes it from
the stored pseudorapidity at the read (section 5.8, design review section
4). It removes 216 flops, and the tile's synthesized cells fill 60.0% of
the core. None of the three changes the latency or the outlines below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
latency                        43 cycles on every crossing (the testbench
                               checks each crossing against it)
lane tile, die                 85.704 x 92.376 um, 7,917.0 um2
lane tile, core                83.538 x 90.180 um, 7,533.5 um2
top, die                       520.560 x 326.160 um, 169,786 um2
=============================  ==============================================

