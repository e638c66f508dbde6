.. ===========================================================================
.. stage_table.rst : register stages of the track and stub paths
.. ===========================================================================

=============================================
Fruiteater-TMC stage table
=============================================

1. Stages
=========

The track path runs 43 cycles from the lane port to the muon port, and the
stub path five cycles from the link port to the tile's fill bank. The
planned schedule had a latency of 41 cycles. Five stages were added to it
after the top was placed, and two of them lengthen the track path, so the
latency is 43 cycles, within the bound of 52. Cycle numbers follow the
specification, section 7 (cycle 0 is the crossing's first track word at
the ports), and a stage's register is loaded at the end of its cycle.
Stages that are not numbered in the "Added" column were in the planned
schedule, some of them one or two cycles earlier.

1.1 Track path
--------------

The stages of the track path are listed below for track 0. Track *t*
passes cycles 0 to 9 *t* cycles later, and the stages from cycle 33 on
handle the whole crossing.

=======  =====  =====  ===================================================  =====
Cycle    Plan   Level  Stage                                                Added
=======  =====  =====  ===================================================  =====
0        0      top    lane port register (``u_lane_in``)
1        1      tile   track input register, SRAM address register
2        2      tile   SRAM read
3        3      tile   window register
4        4      tile   propagation products
5        5      tile   prediction registers
6        6      tile   stub comparison against the active bank
7        7      tile   score terms
8        8      tile   best stub per station
9        9      tile   quality, candidate write, ownership update
32       32     tile   last track's candidate
33       33     tile   slot export register (``dup_*``)
34       --     top    stub slot compare and cancel register (``dedup``)    3
35       34     tile   cancel register (``dup_cancel``)
36       35     tile   cancels applied, survivor count register
37       36     top    survivor count registers (``u_mu_out``)
37       36     tile   readout, first survivor picked
38       --     top    prefix sum, first-slot register (``u_mu_out``)       4
38       37     tile   readout, candidate entry read
39       38     tile   first-slot register, isolation column sums
40       39     tile   isolation sum, muon word into the output register
41       --     top    row OR and lane number (``mu_row``)                  5
42       40     top    OR of the rows, muon output register (``u_mu_out``)
43       41     port   first muon word on ``mu_data``
=======  =====  =====  ===================================================  =====

The first-slot register adds no cycle. The tile takes the first slot
straight into the register that its readout compares with, where the plan
had an input register in front of it, so the top's register takes that
cycle. Stages 3 and 5 each add one cycle to the latency.

1.2 Stub path
-------------

The stages of the stub path are listed below for a stub word on the link
ports in cycle *a*. The stubs of crossing *n* arrive in cycles -26 to -1,
so the last one enters the fill bank at the end of cycle 4.

========  ========  =====  ================================================  =====
Cycle     Plan      Level  Stage                                             Added
========  ========  =====  ================================================  =====
a         a         top    link port register (``u_stub_rx``)
a + 1     a + 1     top    accept bits (``u_stub_route``)
a + 2     a + 2     top    first broadcast stage
a + 3     a + 3     top    second broadcast stage
a + 4     --        top    space broadcast stage (``stub_half``)             2
a + 5     a + 4     tile   fill bank
5         4         tile   active bank takes the fill bank
========  ========  =====  ================================================  =====

The swap is at the end of cycle 5. The previous crossing's last comparison
is in cycle 3 and this crossing's first in cycle 6. The specification,
section 7, gives the rule for further stages.

1.3 Reset
---------

The synchronized core reset passes one register before it reaches any
region (stage 1), and the tiles register it once more. The top's units
therefore leave reset one cycle after the synchronizer releases and the
tiles two cycles after it. The muon output register is cleared by the
synchronizer directly.

2. Added stages and their causes
================================

Stages 1, 2, 3 and 5 were added for paths that failed setup at the slow
corner after the top was placed with the planned schedule, whose worst
setup slack was -542.9 ps. The table below gives the worst endpoint of each
kind in the placed timing report, with its slack.

===  ===================  ===================================================  =========
No.  Stage                Placed path before the stage                         Slack
===  ===================  ===================================================  =========
1    reset registers      ``u_core_reset.sync_rst_n`` to ``u_tile_10/rst_n``   -542.9 ps
2    row broadcast stage  ``u_stub_route.g_channel[0].drive_word[96]`` to      -361.8 ps
                          ``u_tile_10/stb_data[114]``
3    cancel register      ``u_tile_7/dup_quality[74]`` through ``dedup`` to    -517.4 ps
                          ``u_tile_7/dup_cancel[8]``
4    first-slot register  none among the 20 worst endpoints                    --
5    row OR stage         ``u_tile_5/cand_data[48]`` to                        -299.3 ps
                          ``u_mu_out.mu_data[48]``
===  ===================  ===================================================  =========

The reset net fanned out from one register to all 12 tiles and to
registers all over the top. The same report gave -496.8 ps to
``u_tile_11/rst_n`` and -340.2 ps to ``u_tile_8/rst_n``, and global
placement gave -480.3 ps to the north channel of ``u_stub_route``. The stub
words crossed the die from the east strip to the western tiles in one
cycle. The duplicate compare lay on the wire between the pins of two tiles,
which for vertical neighbours stand a tile height apart. The muon words of
all 12 tiles met in one OR tree at the output register. Stage 4 takes the prefix sum of
the 12 survivor counts (about 150 ps) off the wire back to the tiles, which
was the longest input path of a tile in the budgets of the planned
schedule. That path was not among the 20 worst endpoints, the last of which
had -274.8 ps, and the stage costs no cycle (section 1.1).

The instances of the added stages, and the region each is placed in, are
listed below.

========================================  =============================================
Instances                                 Region
========================================  =============================================
``u_reset_row_0``                         north tile row (lanes 0, 1, 2, 3)
``u_reset_row_1``                         middle tile row (lanes 11, 8, 7, 4)
``u_reset_row_2``                         south tile row (lanes 10, 9, 6, 5)
``u_reset_lane_in``                       at ``u_lane_in``, along the north edge
``u_reset_stub_north``                    at the north channel of ``u_stub_route``
``u_reset_stub_south``                    at the south channel of ``u_stub_route``
``u_reset_mu_out``                        at ``u_mu_out``
``u_reset_cfg_port``                      at the core side of ``u_cfg_port``
``u_stub_band_n``                         north band
``u_stub_channel_n``                      north channel
``u_stub_channel_s``                      south channel
``u_stub_band_s``                         south band
``u_mu_row_0``, ``u_mu_row_1``            north channel
``u_mu_row_2``                            south band
``u_dedup_0`` to ``u_dedup_11``           between the two tiles of the pair
========================================  =============================================
