.. ===========================================================================
.. top_channels.rst : second pass on the top's channel congestion
.. ===========================================================================

=============================================
Top level, channels split by station pair
=============================================

1. Runs
=======

``make place-top`` (and ``make route-top`` for the last runs) between
commits bd3eead and f7a2ba9, four threads, with the tile rebuilt by ``make
final-tile`` whenever its pins changed. Each trial is judged by the global
route of the placement checks, whose overflow is given in tracks over the
gcell edges that lack them.

2. Cause
========

After run top-3 every tile pin but the SRAM port stood on the tile's north
edge. Each row then faced one space with all of its traffic, and each row
channel carried a full 256-bit stub broadcast for one row, the 192-bit
duplicate buses of four tiles and the row's muon words. Up to 684 nets
crossed a cut of a channel that offers about 544 tracks, and the global
route overflowed by 164,846 tracks.

3. Changes
==========

The trials are listed below in the order they were made. A trial that made
the overflow worse was taken back before the next one.

=====  =================================================================  ===========  ========
Trial  Change                                                             Overflow     Kept
=====  =================================================================  ===========  ========
top-3  before: all pins north, one stub stage a row                       164,846      --
A      stub stage split by station pair and space (RTL); tile pins on     62,586       yes
       both long edges, stations 0 and 1 north, 2 and 3 south; middle
       row mirrored north to south; south band of 8.64 um
B      south row's pair units in the south band                           66,075       yes
C      rows on the pin tracks only (channels 11.304 to 11.928 um); M4 to  27,043       yes
       M7 margin 15% instead of 25%; west unit of the north and middle
       rows in the north channel
D      middle and south rows column over column; duplicate export at the  18,946       yes
       tile's end away from the SRAM
E      wider share of the tile edge for the track pins, south stages      51,922       track
       under the strip                                                                 pins only
F      two M6 corridors kept free in the tile and opened in its abstract  20,943       yes
G      the two pair units across the channel between pairs placed in it   8,625        yes
H      table read from lane 4, east unit of the north and middle rows in  15,923       no
       the strip's corner, south channel units at a third density
I      G with the south channel units at a third density and the test     13,023       no
       ports above the register port
J      north stages west of the strip, bands of 14.4 and 6.5 um           139,258      no
=====  =================================================================  ===========  ========

Run G, made again from the same inputs, gave 8,729 tracks. Its clock tree
added 8,086 hold buffers, most of them on the port registers, whose hold is
timed against the mean clock arrival, and the global route after the tree
failed (15,131 tracks). The platform's hold buffer cells, which the stock
list of weak cells bars, were then allowed for the top's repair with a 5 ps
hold margin, and the cell rows in the gap east of the middle and south rows
were removed. The tree then took 3,646 hold buffers.

4. Results
==========

The figures of the kept layout are given below (slow corner).

=================================  ===============  ===============
Figure                             top-3            last run
=================================  ===============  ===============
widest channel cut, nets           684              see section 5
global route overflow, placement   164,846          see section 5
hold buffers after the tree        5,705            3,646
=================================  ===============  ===============

5. Open
=======

The placement's overflow varies by a factor of two between runs that
differ only in small region changes, because the timing-driven placement
moves the units' cells differently. The remaining overflow stands where
the north channel meets the strip and at the east end of the south
channel.
