.. ===========================================================================
.. tile_mutants.rst : survivors of the lane tile's mutation check
.. ===========================================================================

=============================================
Lane tile mutants
=============================================

1. Runs
=======

The tile's last full sign-off (commit b0b6765, run record "Lane tile
sign-off", section 4) caught 26 of 30 mutants drawn over all modules and
17 of 20 drawn in control logic. Sign-off places each mutant in every copy
of the tile inside the top's testbench, so a mutant is caught only through
the muon stream or a register read. Each of the seven survivors was traced
from the RTL to those ports. Two reach them and are now caught by new
vectors. Five reach no port of the top, for the reasons in section 3.

The vectors are made by the model's generator (``model/gen_vectors.cpp``).
The ``limits`` case now saturates the eta prediction at every station, and
a new case, ``stale_slots``, runs after ``dr4_swap`` in that run, so the
bench keeps twelve runs (sixteen tests). ``tb/run_bench.sh`` passed all
twelve runs on the RTL in 34.6 s together. Each new test also ran on a
scratch copy of the RTL, outside the repository, with its mutant written
in by hand, and failed there.

The mutation check was then run alone on the same RTL and draw, on three
cores and into an output folder under ``/var/cache``::

    signoff run signoff/tmc_tile.toml --only mutants

It took 583 s and passed both bars. The top's CI checks (``--only
lock,design,bench,coverage,mutants``) then passed on the same tree: all
twelve bench runs, 99.9% of lines and 98.9% of branches, and mutants at
100% and 95.0%, as before the change.

2. Results
==========

The seven survivors of the run at b0b6765 and their outcome are listed
below. The numbers are those of the check's mutant list.

===  ===================  ==============================================  ==========================================
No.  Place                Change                                          Outcome
===  ===================  ==============================================  ==========================================
11   tmc_win_if.sv:70     ``win_ce`` stuck at 1 in ``read_done``          reaches no port (3.1), survives
14   tmc_prop.sv:146      station 1 ``eta_sum[10]`` stuck at 1 in the     reaches no port (3.2), survives
                          compare with 2047
15   tmc_prop.sv:146      station 0 ``eta_sum[14]`` stuck at 1 in the     caught by ``limits``
                          compare with 2047
27   tmc_stub_buf.sv:101  ``held[1]`` stuck at 1                          caught by ``dr4_swap,stale_slots``
93   tmc_cand_buf.sv:115  ``start`` stuck at 1 as the load condition of   reaches no port (3.3), survives
                          ``first``
104  tmc_resolve.sv:177   ``tally`` stuck at 1 as the load condition of   reaches no port (3.4), survives
                          ``cand_count``
107  tmc_cand_buf.sv:80   ``q_valid`` stuck at 1 in the quality enable    reaches no port (3.5), survives
                          of bank 2, entry 22
===  ===================  ==============================================  ==========================================

The scores before and after are given below. The draw is the same in both
runs, since both read the RTL as last changed at commit bb537f7. The later
run also has the ``slot_sweep`` test, added after b0b6765, which passed on
mutants 15 and 27 alike.

==========================  =================================  =================================
Draw (bar)                  Full sign-off, b0b6765             Mutation check of this record
==========================  =================================  =================================
all modules (26 of 30)      26 of 30, 86.7%                    28 of 30, 93.3%
control logic (14 of 20)    17 of 20, 85.0%                    17 of 20, 85.0%
==========================  =================================  =================================

3. Mutants that reach no port
=============================

Sign-off judges each mutant on the tile alone, where ``cand_first``,
``xing_sof``, ``win_rdata`` and ``par_rdata`` are free ports. The proofs
of these five found a difference or stopped at their frame limit
(``Reached limit on the number of timeframes (8)``). Every difference
needs an input sequence that the top never gives a tile.

3.1 Mutant 11
-------------

``read_done`` then rises after every cycle without a write, and the
window register reloads from the SRAM. The SRAM model holds its read data
while ``ce`` is low, so the reload repeats the last read word, except after
a write, which returns the word it replaces. The register is read at two
points only: by the propagation stage for a valid track, and by the last
step of ``TABLE_READ`` in lane 3. Both follow their own SRAM read, which
loads the same word into both designs. A table write accepted while
``RUN`` is set but not yet in effect can still meet the first tracks of the
crossing that follows, but that crossing has no stubs and sends no muon
(interface, section 4).

3.2 Mutant 14
-------------

On the 15-bit signed sum, ``eta_sum > 2047`` is true exactly when bit 14 is
clear and one of bits 13 to 11 is set, so the compare reads no bit below
11. This was checked on all 32,768 values of the sum.

3.3 Mutant 93
-------------

``first`` then takes ``cand_first`` in every cycle, one cycle late, instead
of at the start strobe. The top's first-slot register loads once per
crossing and holds its value on the tile pins from cycle 39, the start
cycle, to cycle 64. The tile reads ``first`` only while it reads out, in
cycles 40 to 63, and in each of them the late copy equals the value taken
at the start (specification, section 7).

3.4 Mutant 104
--------------

``cand_count`` then follows the survivor count one cycle late. The top
loads it only on the count strobe in cycle 37, the cycle after the tally in
cycle 36, when both registers hold the count of cycle 36.

3.5 Mutant 107
--------------

The quality of entry 22 in bank 2 is then written whenever the pipeline's
slot and bank fields reach 22 and 2, with or without a valid track. Both
fields are counters of the frame, so that happens once in three crossings,
in the cycle in which track 22 of that crossing writes the entry anyway.
Without a valid track 22 the entry belongs to no survivor, and it is
written again before bank 2 is next read out.

3.6 Monitor run
---------------

A scratch copy of the testbench carried, for every tile, a copy of each of
the four mutated registers of 3.1 and 3.3 to 3.5, and compared it with the
design's register wherever the design reads it. All twelve runs passed
these checks, while the copies of the window and of the entry quality
differed from the design's registers in many cycles. Shifted by one cycle,
or to entry 21, each of the four checks failed in ``dr2_dedup`` and in
``table_busy,run_control``.

4. Vectors and checks
=====================

``limits`` has four more tracks in crossing 5, in lanes 3 and 5, at eta
2040 and -2040 with z0 at 511 or -512. Lane 3 saturates high and low at
stations 0 and 2, lane 5 at station 1, and each track matches a stub at
2045 or -2046. A 12-bit wrap of the sum would leave every such stub more
than ``hw_eta`` away. On mutant 15 the run failed on lane 3's high track::

    BENCH FAIL limits: limits line 180 (cycle 3312): expected 1_3e303fc7f84aacc0, got 1_3e301fe7f84aacc0

which is quality 255 against 510, station 0 unmatched.

``stale_slots`` has three pairs of crossings. The first of each pair puts
a stub in every slot of every lane. The second keeps 0, 1 or 2 stubs per
station, turning with the station, so every slot of every lane is empty at
least once while its register still holds the earlier stub. A track meets
each such stub exactly and must not match. One track of each lane survives
in every crossing, 72 muons in all. On mutant 27 the run failed at the
first lane 0 track that met the old stub of slot 1::

    BENCH FAIL stale_slots: stale_slots line 99 (cycle 4846): expected 1_161fdfe3481c2e60, got 1_030fdfe03c0beadb

The generator checks the intent of both cases. In ``limits`` each sum
saturates, its wrap lies outside the window, and each saturated station is
matched and sent. In ``stale_slots`` the full and thinned banks hold their
counts, each old stub lies inside its track's window, no track matches an
empty slot, every slot is probed, and each lane's one survivor is sent.
Each of these eleven checks was made to fail once in a scratch copy of the
generator. The other cases' vectors came out unchanged.

5. Open
=======

Mutants 11 and 14 in the draw over all modules and 93, 104 and 107 in the
control draw stay survivors, since no stimulus at the top's ports can
catch them. Only the mutation check was run on the new vectors; the
coverage and gate-level checks of the tile's full sign-off were not.
