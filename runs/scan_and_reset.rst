.. ===========================================================================
.. scan_and_reset.rst : scan shift and reset-from-X simulations
.. ===========================================================================

=============================================
Scan shift and reset simulations
=============================================

1. Runs
=======

The scan shift check flushes a pseudo-random pattern of chain length plus
64 bits through every chain of a placed netlist, with ``scan_en`` held at 1,
both clocks at 10 ns and the resets inactive. Each output bit after the
chain length must equal its input bit, inverted when the chain has an odd
number of stages, because every SDFH flop drives QN only. The chain lengths
and polarities come from the chain record written with the netlist. At the
top the tiles and SRAMs are replaced by stand-ins with their outputs tied
low, and the connection of each tile's chains to the top's scan ports is
checked in the netlist instead (buffers allowed, inverters not).

The reset check runs the RTL in four states with every register starting
at X. Both resets are held low for four ``cfg_clk`` cycles (42 ``clk``
cycles), then released. From four cycles of each clock after the release,
the control outputs must be 0 or 1 in every cycle. The top then reads
``ID``, sets ``RUN``, locks the frame and runs 12 empty crossings before it
reads ``STATUS``. The lane tile alone is held in its synchronous reset for
eight cycles and then given 12 crossing strobes without tracks.

Every check ran in the simulator, with four threads. The placed netlists
took 2 s each, so no other simulator was needed. The inputs were the placed
tile of commit a169342 (26,118 instances, 7,884 flops), the placed top of
commit de2f05b (63,318 instances with the tiles and SRAMs as macros), and
the RTL of commit a169342.

2. Scan shift
=============

The results of each chain are given below.

=====  =====  =====  =======  ========  ==========  ======
Level  Chain  Flops  Clock    Bits out  Polarity    Result
=====  =====  =====  =======  ========  ==========  ======
tile   0      3,942  clk      65        true        pass
tile   1      3,942  clk      65        true        pass
top    24     4,653  clk      65        inverted    pass
top    25     84     cfg_clk  148       true        pass
=====  =====  =====  =======  ========  ==========  ======

The routed tile netlist of the same run (27,959 instances) also passed on
both chains. Every bit out has passed every stage of its chain, so a single
lost, extra or inverting stage changes all of them.

All 24 tile chains of the top connect to their ports through buffers only,
with 1 to 17 buffers between ``scan_in[2k+c]`` and ``u_tile_k`` and 1 to 13
between the tile and ``scan_out[2k+c]``:

::

    chain  0  u_tile_0   chain 0  in 17 buffers, out 12 buffers  PASS
    chain 10  u_tile_5   chain 0  in 1 buffers, out 1 buffers  PASS
    24 passed, 0 failed

3. Reset from X
===============

The outputs checked at each level are listed below. "Known from" gives the
first cycle after which the output was never again X or Z.

==========  =======  ===============  ===========================  =======  ======
Output      Clock    Before reset     Known from                   Checked  Result
==========  =======  ===============  ===========================  =======  ======
mu_valid    clk      X                cycle 1 of 42 in reset       774      pass
mu_data     clk      X                cycle 1 of 42 in reset       774      pass
cfg_ack     cfg_clk  X                cycle 1 of 4 in reset        71       pass
cfg_rdata   cfg_clk  known            cycle 1 of 4 in reset        71       pass
cand_valid  clk      X                cycle 3 of 8 in reset        390      pass
cand_count  clk      X                cycle 3 of 8 in reset        390      pass
dup_owned   clk      X                cycle 3 of 8 in reset        390      pass
win_ce      clk      known            cycle 1 of 8 in reset        390      pass
win_we      clk      known            cycle 1 of 8 in reset        390      pass
cand_data   clk      X                cycle 4 of 8 in reset        390      pass
==========  =======  ===============  ===========================  =======  ======

The first four rows are the top and the rest the tile alone. Three outputs
were already known before any reset because an ``if (!rst_n)`` whose
condition is X takes the ``else`` branch in RTL simulation. The ``ID`` read
returned 0x544D4331 and ``STATUS.LOCKED`` was set.

4. Bad inputs
=============

Each check was run on copies with one fault put in on purpose. All were
made in the build folder; the project files were not changed.

==============================================  ====================================================  ====
Input                                           Outcome                                               Exit
==============================================  ====================================================  ====
tile, chain 1 stage 2001 fed past stage 2000    chain 1: 28 of 65 bits wrong                          1
tile, inverter at chain 0 stage 1000            chain 0: 65 of 65 bits wrong (polarity)               1
tile chain record, chain 0 one flop short       chain 0: first bit X, 30 of 66 wrong                  1
top, ``u_tile_5`` scan inputs crossed           chains 10 and 11 fail the pin check                   1
top, inverter before ``scan_out[8]``            chain 8 fails the pin check                           1
``tmc_cfg_port.sv``, ``ack_seen`` not reset     ``cfg_ack`` X in 70 of 70 cycles, and the ``ID``      1
                                                read is never acknowledged
``tmc_resolve.sv``, ``dup_owned`` not reset     ``dup_owned`` X for 33 cycles after the release,      1
(tile)                                          until the first export
==============================================  ====================================================  ====

Some of the lines that failed:

::

    chain 1: 3942 flops, 65 bits out, 28 wrong, FAIL
    u_tile_5.scan_in[0] comes from port scan_in[11]
    scan_out[8] comes from INVx2_ASAP7_75t_R rebuffer19314 pin Y
    cfg_ack     cfg_clk  x at start      unknown at the end      70 cycles checked, 70 unknown  FAIL

5. Open
=======

The tile chains were not shifted through the top, which holds stand-ins
there. They are covered by the tile's own shift and the pin check. The
shift runs at zero delay, so hold on the scan paths is left to timing in
shift mode. Later changes to the layout flow's commands mark the placement
stages out of date, so ``make scan-shift-tile`` and ``make scan-shift-top``
will redo the placement before their next run.

6. Runs on the frozen RTL
=========================

The shift and reset runs were made again on the placed netlists of tile-3
and top-4 (RTL of bd3eead), by the same scripts. Both passed: the tile's
two chains of 3,942 flops each; at the top, the wiring of all 24 tile
chains to their ports (24 passed, 0 failed) and the top's own chains of
4,397 flops on ``clk`` (inverted) and 84 on ``cfg_clk``; and no control
output of the top or the tile unknown after reset (RESET X PASS at both
levels).

