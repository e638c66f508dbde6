.. ===========================================================================
.. interface.rst : ports, word formats and registers of the correlator
.. ===========================================================================

==========================================
Fruiteater-TMC interface
==========================================

1. Overview
===========

The correlator (``tmc_top``) takes the tracks of 12 azimuth lanes and the
stubs of four muon stations, and emits up to 24 muons per bunch crossing on
one stream at a fixed latency. All data ports are on the core clock
``clk`` (1.042 GHz). The register port is on ``cfg_clk`` (100 MHz), which is
asynchronous to ``clk``. This document gives what is seen at the ports and
registers. The processing itself is in the specification, section 5.

A port is sampled by the rising edge of its clock. "Cycle *c*" of a crossing
is the core cycle whose closing rising edge samples the crossing's word *c*.
A value "at the ports in cycle *c*" is driven by a register loaded at the
rising edge that opens cycle *c*.

2. Ports
========

2.1 Top-level ports
-------------------

The top-level ports of ``tmc_top`` are listed below. Widths are in bits.

=================  ===  =====  ======  =================================================
Port               Dir  Width  Clock   Function
=================  ===  =====  ======  =================================================
``clk``            in   1      --      core clock, 1.042 GHz
``rst_n``          in   1      async   core reset, active low
``cfg_clk``        in   1      --      configuration clock, 100 MHz
``cfg_rst_n``      in   1      async   configuration reset, active low
``trk_sof``        in   1      clk     first cycle of a crossing (cycle 0)
``trk_valid``      in   12     clk     lane *k* carries a track word in this cycle
``trk_data``       in   1152   clk     lane *k* track word in bits 96k+95 to 96k
``stb_valid``      in   8      clk     word *w* of link *l* valid, at bit 2l+w
``stb_data``       in   512    clk     word *w* of link *l* in bits 64(2l+w)+63 to 64(2l+w)
``mu_valid``       out  1      clk     a muon word is on ``mu_data``
``mu_data``        out  64     clk     muon word, zero when ``mu_valid`` is low
``cfg_req``        in   1      cfg     access request
``cfg_we``         in   1      cfg     1 for a write, 0 for a read
``cfg_addr``       in   16     cfg     register address (32-bit words)
``cfg_wdata``      in   32     cfg     write data
``cfg_ack``        out  1      cfg     access complete
``cfg_rdata``      out  32     cfg     read data while ``cfg_ack`` is high, else zero
``scan_en``        in   1      --      scan shift enable
``scan_in``        in   26     --      scan chain inputs
``scan_out``       out  26     --      scan chain outputs
=================  ===  =====  ======  =================================================

Link *l* carries the stubs of station *l* (0 to 3). Scan chain 2k+c is
chain *c* of lane tile *k* (k = 0 to 11, c = 0 or 1), chain 24 holds the
top's core-clock registers and chain 25 its configuration-clock registers.

2.2 Word formats
----------------

Each track word has the fields below. Reserved bits are ignored.

==========  =====  ================  ==============================================
Bits        Width  Field             Coding
==========  =====  ================  ==============================================
15:0        16     ``curv``          signed curvature (charge over pT)
31:16       16     ``pt``            transverse momentum, unsigned
45:32       14     ``phi``           azimuth, full-circle code (16384 = 360 degrees)
47:46       2      reserved
59:48       12     ``eta``           pseudorapidity, signed
63:60       4      reserved
73:64       10     ``z0``            longitudinal impact parameter, signed
79:74       6      reserved
87:80       8      ``tq``            track quality, unsigned
95:88       8      ``index``         track identifier from the track finder
==========  =====  ================  ==============================================

Each stub word has the fields below. Bits 63 to 26 belong to the link and
are ignored by the correlator.

==========  =====  ================  ==============================================
Bits        Width  Field             Coding
==========  =====  ================  ==============================================
13:0        14     ``phi``           azimuth, full-circle code
25:14       12     ``eta``           pseudorapidity, signed
63:26       38     reserved
==========  =====  ================  ==============================================

Each muon word has the fields below.

==========  =====  ================  ==============================================
Bits        Width  Field             Coding
==========  =====  ================  ==============================================
9:0         10     ``pt``            track pt >> 6 (bits 15 to 6)
23:10       14     ``phi``           track azimuth as received
35:24       12     ``eta``           track pseudorapidity as received
36          1      ``charge``        bit 15 of the track's ``curv``
45:37       9      ``quality``       correlation quality *Q*
51:46       6      ``iso``           isolation sum, saturated at 63
55:52       4      ``lane``          lane of the track, 0 to 11
63:56       8      ``index``         track identifier as received
==========  =====  ================  ==============================================

2.3 Stream timing
-----------------

A crossing lasts 26 core cycles. ``trk_sof`` is high in cycle 0 of a
crossing. Track *t* of lane *k* (t = 0 to 23) is the word on lane *k* in
cycle *t*. A valid track word in cycle 24 or 25 is dropped and counted in
``DROP_COUNT``. A lane may leave any cycle empty.

The stubs of crossing *n* arrive in the 26 cycles before its cycle 0, which
are cycles 0 to 25 of crossing *n* - 1. The stub identifier is the cycle of
arrival (0 to 25) and the word (0 or 1) within the link.

The first ``trk_sof`` after a core reset locks the frame. From then on the
frame runs free with a period of 26 cycles, whether or not ``trk_sof`` is
repeated. A ``trk_sof`` in cycle 0 of the running frame has no effect. A
``trk_sof`` in any other cycle is ignored and counted in ``FRAME_ERRORS``.
The cycle of the locking ``trk_sof`` is cycle 0 of the first crossing, so
its track words are taken and its stub words belong to the next crossing.
Before that cycle, track and stub words are ignored and not counted. The
frame, its lock and ``FRAME_ERRORS`` do not depend on ``RUN``.

The muons of crossing *n* are at the ports in cycles L to L + 23 of
crossing *n*, where the latency L is 43 cycles. Muon *i* of the crossing
(i = 0 to 23) is at the ports in cycle L + i. Muons are ordered by lane,
then by track. Where fewer than 24 muons survive, the remaining cycles carry
``mu_valid`` low; ``mu_valid`` is also low in cycles L + 24 and L + 25.
Muons beyond the 24th are discarded. The crossing of the frame-locking
``trk_sof`` is processed but sends no muon.

3. Register port
================

3.1 Handshake
-------------

The register port is a four-phase handshake on ``cfg_clk``.

1. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` valid, and holds all four until it sees ``cfg_ack`` high.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` holds the data while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``. The block then lowers ``cfg_ack``.
4. The host may raise ``cfg_req`` again once ``cfg_ack`` is low.

``cfg_ack`` rises between 4 and 40 ``cfg_clk`` cycles after ``cfg_req``
rises, according to the clock ratio and the access. ``cfg_rdata`` is zero
whenever ``cfg_ack`` is low, and for writes.

3.2 Register map
----------------

Addresses count 32-bit words. Bits above a register's width read as zero
and are ignored on writes. Addresses not listed read as zero, and writes
to them are acknowledged without effect. A write to a read-only register
has no effect.

Writes marked "idle" are accepted only while ``STATUS.IDLE`` is 1. At any
other time they are acknowledged, have no effect and set ``STATUS.REFUSED``.

==============  ====================  ======  =====  =====  ==========================================
Address         Name                  Access  Width  Reset  Function
==============  ====================  ======  =====  =====  ==========================================
0x0000          ``ID``                RO      32     --     0x544D4331
0x0001          ``CTRL``              RW      1      0      bit 0 ``RUN``: accept tracks and stubs
0x0002          ``STATUS``            RO/W1C  3      --     see below
0x0003          ``DROP_COUNT``        RO/WC   16     0      track words dropped in cycles 24 and 25
0x0004          ``FRAME_ERRORS``      RO/WC   16     0      ``trk_sof`` outside cycle 0
0x0008          ``STUB_SLOTS``        RO      3      --     stubs kept per station (``STUBS_PER_STATION``)
0x0010-0x0013   ``TABLE_DATA0-3``     RW      32     0      staged window word, bits 32j+31 to 32j
0x0014          ``TABLE_WRITE``       WO      8      --     idle: write the staged word at this address
0x0015          ``TABLE_READ``        WO      8      --     idle: read this address into ``TABLE_RDATA``
0x0018-0x001B   ``TABLE_RDATA0-3``    RO      32     0      window word read by ``TABLE_READ``
0x0020-0x0023   ``KPHI0-3``           RW      10     0      idle: azimuth bend coefficient of station s
0x0024-0x0027   ``KETA0-3``           RW      10     0      idle: pseudorapidity coefficient of station s
0x0028          ``QMIN``              RW      9      0      idle: least quality of a candidate
0x0029          ``TQMIN``             RW      8      0      idle: least track quality of a candidate
0x0030-0x003B   ``LANE_CENTER0-11``   RW      14     0      idle: azimuth of the centre of lane k
0x0040-0x004B   ``ACCEPT_LO0-11``     RW      14     0      idle: lowest stub azimuth accepted by lane k
0x0050-0x005B   ``ACCEPT_WIDTH0-11``   RW     14     0      idle: azimuth range accepted by lane k
==============  ====================  ======  =====  =====  ==========================================

The ``STATUS`` bits are given below.

===  ===========  ======  ==============================================================
Bit  Name         Access  Meaning
===  ===========  ======  ==============================================================
0    ``IDLE``     RO      stopped and drained: ``RUN`` has not been in effect for 96 cycles
1    ``LOCKED``   RO      the frame is locked
2    ``REFUSED``  W1C     an idle-only write was refused since the bit was last cleared
===  ===========  ======  ==============================================================

Counters saturate at 65535 and are cleared by any write to their address.
``DROP_COUNT`` adds one for each lane whose track word is dropped.
``TABLE_WRITE`` writes all 12 window SRAMs. ``TABLE_READ`` reads the SRAM
of lane 3 (all 12 hold the same table), and its acknowledge comes after ``TABLE_RDATA`` is loaded.
Coefficient registers are two's complement and read back as written, with
the bits above their width zero. ``TABLE_WRITE`` and ``TABLE_READ`` read as
zero. After a core reset ``STATUS`` reads 0, ``IDLE`` rises as section 3.3
gives and ``LOCKED`` with the first ``trk_sof``. A ``TABLE_WRITE`` is in
every SRAM, and a ``TABLE_READ`` word in ``TABLE_RDATA``, before
``cfg_ack`` rises.

3.3 Run control
---------------

``RUN`` takes effect at the start of a crossing (cycle 0 of the locked
frame). Before the frame is locked it takes effect in the next core cycle.
While ``RUN`` is not in effect, ``trk_valid`` and ``stb_valid`` are
treated as low. ``DROP_COUNT`` counts only while ``RUN`` is in effect. ``IDLE`` is 1
once ``RUN`` has been out of effect for 96 consecutive core cycles, counted
from the sixth ``clk`` edge after ``rst_n`` rises, or from the cycle in which
``RUN`` went out of effect. That is longer than the latency and the stub lead together, so no
crossing is then in the pipeline.

4. Requests that meet
=====================

The cases below can meet on one resource. Each outcome is fixed. The port
takes one access at a time, so two accesses never meet, and a table command
has finished with the SRAMs before the next access begins. The rows on run
control hold for the clock ratio of section 6, under which an access
reaches the core at least four ``cfg_clk`` cycles (about 40 core cycles)
after the one before it.

==============================================  ==========================================================
Case                                            Outcome
==============================================  ==========================================================
Table, coefficient or lane write while running  refused, ``REFUSED`` set, no effect on any crossing
``TABLE_READ`` while running                    refused, ``REFUSED`` set, ``TABLE_RDATA`` kept; no SRAM
                                                is read, so no track loses its SRAM cycle
Table command right after ``RUN`` is set        refused, ``REFUSED`` set: ``RUN`` takes effect, and
                                                ``IDLE`` falls, within 27 core cycles of its write
Table command after ``RUN`` is cleared, before  refused, ``REFUSED`` set; the host waits for ``IDLE``
``IDLE`` is 1                                   (at most 123 core cycles after the write)
``RUN`` set right after a table command         the command is complete in every SRAM before ``RUN`` is
                                                written, so the first crossing reads the new table
``RUN`` cleared in mid-crossing                 the crossing in progress and those before it complete;
                                                crossings from the next cycle 0 on take no tracks and
                                                send no muon
``RUN`` set in mid-crossing                     takes effect at the next cycle 0; that crossing has no
                                                stubs, so it sends no muon
Access while ``rst_n`` is low, or in the first  started 32 core cycles after the core side has left
``cfg_clk`` cycle after it rises                reset (six ``clk`` edges after ``rst_n`` rises) and
                                                performed on the reset state; a write marked idle is
                                                refused and sets ``REFUSED``, since ``IDLE`` is still 0
                                                (section 3.3)
Access while ``cfg_rst_n`` is low               ignored; ``cfg_ack`` is low; a request still high when
                                                the configuration side leaves reset is then taken
Access in the first ``cfg_clk`` cycle after     taken when the configuration side has left reset (four
``cfg_rst_n`` rises                             ``cfg_clk`` edges after the rise) and performed as usual
``cfg_rst_n`` asserted during an access         the access is abandoned; a write may or may not have
                                                taken effect and is repeated by the host
``rst_n`` asserted during an access             an access acknowledged before ``rst_n`` falls is
                                                complete and is not performed again; one that the core
                                                has not answered, table commands included, is ended and
                                                performed again as above (a repeated write has the same
                                                effect, except that a write marked idle is refused); one
                                                whose acknowledge is crossing to ``cfg_clk`` is either
                                                complete or performed again, so a read returns the
                                                value from before the reset or the one after it, never
                                                a mix; a table write cut by the reset may or may not be
                                                in the SRAMs
``rst_n`` and ``cfg_rst_n`` together            each domain as when reset alone; the order of release is
                                                free
Two lanes own the same stub                     the duplicate of lower quality is cancelled; on equal
                                                quality the copy in lane (k + 1) mod 12
Two tracks of one lane match the same stub      the earlier track keeps it unless the later one has a
                                                strictly higher quality
More than 24 survivors in a crossing            the first 24 in lane and track order are sent
More stubs in a station than slots              the first accepted in arrival order are kept (word 0
                                                before word 1 in a cycle), the rest are dropped
Counter write in the cycle it counts            the write wins; the count restarts from zero
==============================================  ==========================================================

5. Resets
=========

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Each can be asserted alone.
``rst_n`` must stay low for at least three ``clk`` cycles.

A core reset (``rst_n``) clears every core-domain register: ``CTRL``,
the counters, the coefficients, the lane and accept registers, the staged
and read-back table words, the frame lock and every crossing in progress.
The two core cycles that start after ``rst_n`` falls still carry the
normal muon words, and ``mu_valid`` is low from the third. The block is
then stopped, with ``RUN`` and every parameter cleared, and sends no muon
whatever its inputs carry until the host has loaded the parameters again
and set ``RUN``. The window SRAMs keep their contents. The sixth ``clk``
edge after ``rst_n`` rises is the first that samples ``trk_sof`` and the
data ports. The register port keeps running, and a request made during the reset is taken after it
(section 4).

A configuration reset (``cfg_rst_n``) clears only the register port's
configuration-clock side. ``cfg_ack`` and ``cfg_rdata`` can still take one
step of the handshake in the ``cfg_clk`` cycle that starts after
``cfg_rst_n`` falls, and are low from the next one until the reset ends. ``CTRL``, the parameters and
the core are not affected, and the muon stream goes on.

6. Clocks and modes
===================

``clk`` runs at 1.042 GHz (period 0.9596 ns), 26 times the bunch-crossing
rate of 40.079 MHz. ``cfg_clk`` runs at 100 MHz and may stop while no access
is under way (``cfg_req`` and ``cfg_ack`` low). The register port's pause of
32 core cycles after a core reset (section 4) holds for a ``cfg_clk`` of
80 MHz or faster. In scan shift mode
(``scan_en`` = 1) both clocks run at 100 MHz and every register except the
first stages of the synchronizers and the two flops of each reset
synchronizer shifts on its chain. An ASAP7 scan flip-flop drives only its
inverted output, which feeds the next scan input, so every stage inverts
and a chain of odd length delivers the complement of the bits shifted in.
The chain lengths and orders are written with each placed netlist.
