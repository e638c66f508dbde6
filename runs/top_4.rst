.. ===========================================================================
.. top_4.rst : top routed to GDS, repaired on extracted wires
.. ===========================================================================

=============================================
Top, first routed layout
=============================================

1. Run
======

``make final-top`` at commit f9bf438 (the layout stages as at 4af3669), four threads, on the synthesized top
of the frozen RTL (bd3eead) and the views of tile-3. The layout is the one
of the run record "Top level, channels split by station pair" (its last
trial). The stages took 7 minutes to placement, 7 to the clock tree, 31 to
route and 32 for the routed repair (stage ``eco-top``).

The final views were first written straight from the routed database,
and a full sign-off run was started on them. That run and the flat timing
showed the misses of section 3, which the routed repair then addressed.
The repair was first made in one pass of four rounds (commit 4af3669); a
sign-off run on that layout found setup short by 14.6 ps on ten stub ends,
hold at the fast corner short by 9.5 ps on one stub port register, and the
clock slew at 56 register clock pins up to 261 ps at the typical corner,
where the repair had delayed the clocks of late pair-unit registers. It was
stopped in its DRC when the second pass (commit f9bf438) was ready. The
sign-off run on the final layout is recorded in the run record "Top
sign-off".

2. Results
==========

The figures of each stage are given below (slow corner unless marked).

===========================  =====================================================
Stage                        Result
===========================  =====================================================
placement                    45,405 cells (taps excluded), 4,544 registers;
                             setup -390.7 ps before the tree
clock tree                   latency 254.1 to 524.3 ps at the sinks, the tile
                             clock pins early by the tiles' own insertion delay;
                             3,646 hold buffers; setup +9.2 ps on estimated wires
global route                 12,657 tracks of overflow, taken as it was
detailed route               0 violations after 11 iterations; 1,701.6 mm of wire,
                             902,615 vias
final, before the repair     setup -228.5 ps, hold -60.3 ps; fast corner hold
                             -1.9 ps
routed repair, first pass    SRAM clocks moved to register leaves; four rounds;
                             setup +1.2 ps, hold +11.9 ps; fast corner hold
                             -18.9 ps (final views)
routed repair, second pass   two rounds with 10 ps hold and 5 ps setup margin;
                             0 router violations after rerouting
final, after the repair      setup +5.6 ps, hold +11.9 ps; fast corner setup
                             +152.7 ps, hold +1.1 ps (final views)
===========================  =====================================================

3. Misses before the repair
===========================

The first sign-off run, on the layout before the repair, gave the lines
below for its failing checks (its DRC was stopped unfinished when the
repaired layout was ready, so that run has no verdict).

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 520 unread inputs not listed under [[allow]]
    FAIL  crossings    7 of 8 items passed
            fail unlisted/func: 24 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_tile_9.scan_in[1] (clk)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 152 pins over; worst rebuffer6204/A 0.533 ns (at most 0.32)
    FAIL  slack        35 of 42 items passed
            fail setup/func/SS: -0.21223 ns (at least 0), u_tile_5/dup_id[38] to u_dedup_4.cancel_b[6]$_DFF_P_/D; 152 of 16992 endpoints miss
            fail hold/func/SS: -0.060822 ns (at least 0), u_ram_9.u_ram/rd_out[29] to u_tile_9/win_rdata[29]; 962 of 17018 endpoints miss
            fail hold/func/FF: -0.009785 ns (at least 0), stb_data[8] to u_stub_rx.word_phi[8]$_DFF_P_/D; 21 of 17018 endpoints miss
    PASS  routing, lvs, clocks, ir, power, gatesim, mutants, coverage, equiv, rtl, sdc

The unread inputs are the stub words' link bits 63 to 26 and the track
words' reserved and low pT bits, and the crossings are the tile chains'
scan inputs; both now stand in the sign-off configuration with their
reasons. The routing check found nothing under the pending row of the
unrouted top, and the clocks check nothing under the row for the tree's
skew, so both rows were removed.

The hold miss at the slow corner came from the SRAM clocks. Each SRAM hung
on its tile's clock net, which the tree drives about 250 ps ahead of the
tile's own registers, to balance the tile's insertion delay, so the SRAM
launched its read data too early for the tile's window register. The
repair moves each SRAM's clock to the leaf of the nearest top register.
The setup miss is the duplicate bus of a middle-row tile to the pair unit
of the north and middle rows, which climbs over two tiles; the repair
rebuffered it.

The flat timing of the same layout (``make flat-timing``) gave the
figures below.

=====  ======  =========  =========  =======  ========  =======
Mode   Corner  Setup WNS  Setup TNS  Failing  Hold WNS  Failing
=====  ======  =========  =========  =======  ========  =======
func   SS      -228.7 ps  -9698.5    245      -64.9 ps  1001
func   FF      +167.1 ps  0          0        -7.4 ps   9
shift  SS      +87.8 ps   0          0        -64.9 ps  1001
shift  FF      +534.9 ps  0          0        -7.4 ps   9
=====  ======  =========  =========  =======  ========  =======

The interface paths of that layout, timed at the top with the tile views,
are given below (slow corner). The first two are the survivor-count and
first-slot paths of design review row DR-8.

================================  ==========
Path                              Slack
================================  ==========
tile counts to ``mu_out``         -9.9 ps
first slots to the tiles          +85.7 ps
tile muon words to the row OR     +86.8 ps
tile dup buses to the pair units  -228.5 ps
pair units to the tiles           +121.5 ps
stub halves to the tiles          -136.4 ps
lane ports to the tiles           +129.3 ps
parameter bus to the tiles        -12.0 ps
================================  ==========

4. Open
=======

After the repair, hold at the fast corner still misses on a few stub and
track port registers, and about 150 long nets stay above the slew limit
where the channels are full. Both stand in ``signoff/pending``.
