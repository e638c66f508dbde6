.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=============================================
Fruiteater-TMC design review
=============================================

1. Result
=========

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary operation, limits and mode changes, and the
area, wiring and timing budgets. Every fault below was shown with a failing
case, and the plan was changed before the RTL was written. The last column
names the testbench run (``+test=NAME``) or the flow run that covers the
row; "open" means that run has not yet been made.

The findings are listed below in order of severity.

=====  ==============================================================  ========  ==========================================================  ==============================================
Row    Failing case                                                    Severity  Fix                                                         Covered by
=====  ==============================================================  ========  ==========================================================  ==============================================
DR-1   With two candidate and pT-map banks, crossing n+2 writes a      high      Three banks, selected by the crossing number modulo 3,      ``dr1_banks``, ``workload``
       bank in the cycle in which crossing n reads slot 23. With one             which leaves 26 cycles between a bank's last read and its
       added stage after cycle 9, lanes 0 to 4 with 23 survivors and             next write.
       lane 5's track 0 surviving send crossing n+2's track 0 as muon
       23.
DR-2   Cancelling duplicates by track index needs 576 comparisons per  high      Duplicates are survivors in adjacent lanes that own the     ``dr2_dedup``, ``random``; ``tmc_dedup`` cell
       lane pair at full load (about 83,000 cells); a short summary              same stub. Each pair unit compares stub slots station by    count in the trial synthesis record
       lets the fifth duplicate through.                                         station (S x S per station), complete at any load.
DR-3   The horizontal channels had to carry about 711 wires at their   high      The broadcast carries at most 32 bits a stub word and is    runs top-3 and top-4 (run records "Top level,
       east end against about 505 routable tracks.                               split by station pair between the two channels; 12 um       channel congestion" and "Top level, channels
                                                                                 channels, about 330 wires each. As built, each row          split by station pair"): widest cut 684 nets
                                                                                 channel and band has its own half-bus stage, the tile has   before, 558 after; global-route overflow
                                                                                 pins on both long edges, the middle row is mirrored north   164,846 tracks before, routed with 0 router
                                                                                 to south, and the tile keeps two M6 corridors open for the  violations after
                                                                                 top.
DR-4   The stub swap has no spare cycle. Two stages added before the   medium    A stage added on the track path before the comparison       ``dr4_swap``; stage table
       comparison make track 23 compare with the next crossing's                 needs a matching stage on the stub path, and the stage
       stubs, with no error raised.                                              table records both.
DR-5   Equal qualities were not resolved: a track copied into two      medium    Ownership changes only on a strictly higher quality, so     ``dr5_ties``, ``dr2_dedup``, ``random``
       lanes has one quality, so neither copy was cancelled; inside a            the earlier track keeps a stub; between lanes the copy in
       lane the sequential update decided silently.                              lane (k + 1) mod 12 is cancelled on a tie.
DR-6   A valid track word in cycle 24 or 25 has no candidate entry     medium    Only words in cycles 0 to 23 are taken; later valid words   ``dr6_late``
       and is compared with the next crossing's stubs.                           are dropped and counted in ``DROP_COUNT``.
DR-7   After a core reset in mid-traffic the stub stream has no        medium    The crossing of the first ``trk_sof`` after a core reset    ``reset_core``
       frame, so the first crossing is scored against unframed stubs.            is processed but sends no muon.
DR-8   A per-cycle output grant crossed the die (about 800 um there    medium    The top returns each tile's first output slot once per      stage table, stage 4; routed top, run top-4,
       and back with a 12-lane prefix) in one cycle.                             crossing, and tiles send their survivors in their own       slow corner: survivor counts to ``mu_out``
                                                                                 slots.                                                      -9.9 ps, first slots to the tiles +85.7 ps;
                                                                                                                                             output order in every run
DR-9   The cell setting's comment called twice the estimate a          low       The comment now says that the setting is twice the          trial synthesis record; tile utilization in
       ceiling, while sign-off allows synthesis 1.5 times the                    estimate; area is held by 60% tile utilization and the die  the target check
       setting.                                                                  area at RTL freeze.
DR-10  An idle state inferred from traffic lets a table write meet a   low       Idle is a host-set stop bit (``CTRL.RUN`` = 0); writes are  ``config``
       crossing's SRAM read on the single port.                                  taken only when stopped and drained, else refused with
                                                                                 ``STATUS.REFUSED``.
DR-11  Saturating azimuth sums clamp predictions that cross 180        low       Tiles work in lane-local azimuth; the only modular step is  ``dr11_wrap``
       degrees in lanes 11 and 0.                                                the conversion from the full-circle code.
DR-12  One feed point for each 50 um bump may read over 2% at the      low       Bumps are given to sign-off as 16 um pads on M9; a script   tile sign-off (tile-3): VDD 0.21%, VSS 0.24%;
       top, and the tile's drop is fed along whole pins.                         adds the two levels' worst drops for each rail.             top sign-off (top-4): VDD 1.11%, VSS 1.19%;
                                                                                                                                             sum (``scripts/ir_sum.py``) VDD 1.32%, VSS
                                                                                                                                             1.43%, limit 3%
=====  ==============================================================  ========  ==========================================================  ==============================================

2. Second review
================

A second review worked five further cases through the plan, again from
the requirements and the plan alone, after the layout of both levels. Each
held for the plan as written. Each was then run against the design as it
stood (RTL freeze bd3eead), with a directed testbench run or a check of
the RTL, and each run was also made on a mutant of the RTL that has the
fault, to show that it fails there. The run record "Second review cases"
gives the runs and their output.

The rows are listed below.

=====  ==============================================================  ========  ==========================================================  ==============================================
Row    Failing case                                                    Severity  Fix or finding                                              Covered by
=====  ==============================================================  ========  ==========================================================  ==============================================
DR-13  The plan refused only writes while running. A table read goes   high      Already handled: ``TABLE_READ`` is an idle-only command,    ``table_busy`` (16 reads while every lane 3
       through lane 3's SRAM, whose single port serves a track in 24             refused in ``cfg_port`` before it reaches a tile, so the    track decides a muon; a mutant that accepts
       of 26 cycles, so it takes a track's cycle and gives that track            SRAM is never read for the host while the block runs.       them changes 111 muon lines); ``config``
       another address's windows, with no error shown.
DR-14  The active bank's stub identifiers are replaced at the swap,    high      Already handled: the export takes the identifiers from a    ``dr2_dedup``, ``dr5_ties``, ``random``,
       before their crossing's export to ``dedup``, which then pairs             second copy that the swap loads, and the owners and         ``workload`` (each fails on a mutant that
       one crossing's owners with the next crossing's identifiers.               survivors from a copy made at the export. The owners'       exports the live identifiers)
                                                                                 qualities are read in cycle 34, a cycle before the next
                                                                                 crossing's first update; the specification now states that
                                                                                 a stage added before the comparison needs them copied too.
DR-15  Only the reset synchronizers have asynchronous resets, and      medium    Fixed: each synchronizer is followed by two plain flops     ``make reset-assert`` (fails on the RTL before
       their outputs fall as soon as the reset input does. Registers             (``tmc_reset_stage``), the first driving only the second,   the fix: 10 and 43 loads on the two
       with synchronous resets, ``mu_valid`` and ``cfg_ack`` among               so every other register sees the reset assert on a clock    synchronizer outputs); ``reset_core``,
       them, then take an untimed change that can make them                      edge. ``mu_valid`` now falls in the third core cycle after  ``reset_cfg`` (exact words in the cycles
       metastable at a receiver that is not in reset.                            ``rst_n`` falls, ``cfg_ack`` in the second ``cfg_clk``      before the outputs fall)
                                                                                 cycle. Top only; the tile is unchanged.
DR-16  The plan did not say when a start or stop takes effect. At      medium    Already handled: ``RUN`` takes effect only at a crossing's  ``run_control`` (fails on mutants that apply
       once, a crossing runs with part of its tracks or stubs and                cycle 0. A crossing in progress completes, and the          ``RUN`` at once or take stubs a crossing late)
       sends wrong muons.                                                        crossing in which ``RUN`` takes effect has no stubs, so it
                                                                                 sends no muon.
DR-17  The plan left open whether parameters and run control survive   medium    Already specified: a core reset clears ``CTRL`` and every   ``reset_core`` (no muon with traffic and no
       a reset of one domain, so the RTL, the model and the host                 parameter, so the block stays stopped until the host        host action; fails on a mutant that keeps
       could each assume another case and send muons computed with               reloads and restarts it; a configuration reset leaves both  ``RUN``); ``reset_cfg`` (parameters and
       cleared coefficients.                                                     as they were. The interface text that let muons resume      ``RUN`` kept; fails on a mutant that clears a
                                                                                 after the next frame lock was corrected.                    coefficient)
=====  ==============================================================  ========  ==========================================================  ==============================================

3. Duplicate check in the tiles
===============================

After the layout of the top, its global route after the clock tree
overflowed at the twelve pair units that stood between their tiles. Row
DR-18 moved each pair's comparison into the tile of lane (k + 1) mod 12.
The changed plan was reviewed again from the requirements and the plan
alone, and rows DR-19 to DR-24 give what that review showed, with the fix
or the reason for none.

The rows are listed below.

=====  ==============================================================  ========  ==========================================================  ==============================================
Row    Failing case                                                    Severity  Fix or finding                                              Covered by
=====  ==============================================================  ========  ==========================================================  ==============================================
DR-18  With a pair unit between each two tiles, every export fans out  high      Each tile takes the previous lane's export unregistered     run record "Top, duplicate check in the
       to two units, four exports meet at each channel crossing, and             and compares it with its own in cycle 34; the previous      tiles" (overflow 112 with the units and
       the global route after the tree overflowed by 19,455 tracks,              lane's cancels return on ``dup_prev_cancel``. Tie rule,     buses removed, 145 with each export ending
       nearly all of it at the units; the routed repair could not                schedule and latency unchanged; the bench passes            beside the next tile); bench, 12 runs
       route its changes.                                                        unchanged.
DR-19  The exports of lanes 3 to 4 and 11 to 0 cross two tile heights  medium    The tile's 600 ps port budgets bound each side; the         tile sign-off; flat timing (all 12 pairs,
       (about 270 um), the shortest pairs face each other across 12              specification states the split and the longest and          SS and FF)
       um: one budget has to hold both.                                          shortest pairs.
DR-20  Cycle 34 crosses two tiles and the top, and the plan gave no    medium    Specification section 6 gives the split (330 ps in each     tile sign-off; flat timing
       budget; with a minimum input delay of 0 the tile pads hold on             tile, the rest for the wire); each tile pads its own hold
       all 192 inputs.                                                           behind the pins, as for its other inputs. Registering the
                                                                                 inputs (latency 44) was not needed.
DR-21  The check adds about 90 um2 to the tile, whose outline is       medium    No fix within the targets: the outline is frozen and the    ``scripts/check_targets.sh`` (fails: 61.2%)
       frozen, so its cells fill 61.2% of the core against the                   function cannot be cut. The miss stays open.
       60% target.
DR-22  The requirements place the duplicate cancellation at the top,   low       The departure is recorded here and in the specification's   specification sections 1, 6 and 10
       and the plan still listed it there; "upper lane" is ambiguous             description, with its reason; section 10 names lane
       for the pair of lanes 11 and 0.                                           (k + 1) mod 12. The size split moves about 700 cells a
                                                                                 tile from the top to the tiles.
DR-23  ``dup_prev_*`` matches the output ``dup_prev_cancel`` as well   low       The constraints name each input group and the output in     tile sign-off (sdc check)
       as the unregistered inputs, and ``dup_*`` matches inputs too.             full (``dup_prev_owned*``, ``dup_prev_id*``,
                                                                                 ``dup_prev_quality*``, ``dup_prev_cancel*``); the ports
                                                                                 keep the plan's ``dup_`` prefix.
DR-24  The stage table of the routed tile cannot give cycle 34, which  low       The stage table takes that row from the top's database      ``make stage-table``
       starts in another tile.                                                   with both tiles' timing views.
=====  ==============================================================  ========  ==========================================================  ==============================================

4. Isolation row taken from the stored pseudorapidity
=====================================================

With the duplicate check in the tile (row DR-18), the tile's synthesized
cells filled 61.2% of its frozen core against the target of 60% within one
point, the miss left open in row DR-21. Commit 8d461e7 therefore stores no
isolation row in the 72 entries of the candidate buffer (three banks of 24
tracks). The row is a function of the pseudorapidity alone, so the buffer
takes it again from the stored pseudorapidity when a candidate is read out,
through the package function ``isolation_row``, which the track intake now
uses for its own row as well. The change removes 216 flops, and a trial
synthesis gave 3,960.8 um2 of cells against 4,034.1 um2 before, about 60.0%
of the core with the scan flops in place. The change was reviewed against
the specification and the RTL by working the cases below through it. An
exhaustive check, a simulation kept outside the project, compared
``isolation_row`` with the intake code of commit 33fe5fc and with section
5.8 for all 4,096 pseudorapidity codes, and drove the intake, the pT map and
the candidate buffer of 33fe5fc and of the change side by side. No fault was
found. Each severity is that of the failing case had it occurred.

The rows are listed below.

=====  ==============================================================  ========  ==========================================================  ==============================================
Row    Failing case                                                    Severity  Fix or finding                                              Covered by
=====  ==============================================================  ========  ==========================================================  ==============================================
DR-25  A row taken at the read that differs from the row stored        high      No fault. ``isolation_row`` takes the top five bits         exhaustive check of ``isolation_row`` against
       before, for any of the 4,096 pseudorapidity codes, sums the 3             (``eta[11:7]``) with the same sign extension, offset of 4   the intake code of 33fe5fc and section 5.8,
       x 3 block around another bin. The codes at risk are the                   and clamps as the intake code it replaces. It gives that    all 4,096 codes, ``random`` and ``workload``
       negative ones, the clamps to rows 0 and 7 and the edges -513,             code's row and the row of section 5.8 for each code, with   (muons in all eight rows)
       -512, 511 and 512.                                                        1,536 codes held to row 0 (below -512) and 1,536 to row 7
                                                                                 (512 and above).
DR-26  The row bits were the lowest three of the entry word, so        high      No fault. The entry holds index, charge, eta, phi, pt and   exhaustive check (the eta in ``p2_info``
       removing them moves the other fields down by three bits. A                column in 47 bits. ``p2_info`` is still cut by width from   against the value written, on each read), the
       slice left at its old place would read the column from pT bits            the top (bits 46 to 2), so ``read_ptc`` (``p2_info[9:2]``)  bench, 12 runs (a mutant with ``ETA_LSB`` one
       or the row from another field, or shift ``p2_info`` and with              and the output word keep their fields. ``read_col`` takes   bit low fails all 12)
       it ``read_ptc`` and the muon word.                                        bits 1 and 0, and the row is taken from bits 37 to 26
                                                                                 (``ETA_LSB`` = 26), which hold the eta.
DR-27  The row must come from the entry and bank whose other fields    high      No fault. The row is taken from ``read_entry``, the same    exhaustive check (both versions driven alike
       are read, in all 72 entries, while the next crossing writes               selection of the picked entry in the read bank that feeds   for 12,291 crossings that write each eta code
       another bank.                                                             ``p2_info``. Each of the 294,912 reads of a bank, entry     into each entry and 3,000 random crossings,
                                                                                 and eta code gave the row of section 5.8, and the muon      all outputs compared in each of 397,626
                                                                                 words equal those of the old buffer.                        cycles), ``dr1_banks``
DR-28  Taking the row after the register or in an added stage would    medium    No fault. ``read_row`` is loaded with ``p2_info`` on        the bench, 12 runs (latency checked on each
       move ``read_row`` out of cycle 39, where ``tmc_iso`` sums the             ``advance`` at the end of cycle 38, as before, and          crossing that sends a muon), exhaustive check
       columns around it, or change the latency of 43.                           ``tmc_iso`` uses it in cycle 39. No register is added or    (outputs equal in each cycle)
                                                                                 moved. When no survivor is picked, the row now reads 4
                                                                                 instead of 0, but ``p2_valid`` is low and no word is sent.
DR-29  The clamp now lies between the entry read and ``read_row`` in   low       No fault. Timed on the routed tile of run tile-6 at SS,     run tile-6, routed tile at SS
       cycle 38, whose worst path in the routed tile (run tile-5)                ``read_row`` has 105.4 ps of setup slack (129.7 ps on run
       ends at ``p2_info`` with 129.7 ps of slack.                               tile-5), and the cycle's worst end, in ``p2_info``, 88.8
                                                                                 ps.
DR-30  Removing flops from the entries could change the resets, clock  medium    No fault. The entries and ``read_row`` had no reset and     ``reset_core``, the bench, 12 runs (entries
       gates or scan chains that the tile was signed off with.                   have none, each entry keeps its two clock gates with the    written through their clock gates)
                                                                                 test enable on ``scan_en``, and the tile's ports are
                                                                                 unchanged. The four-state reset check of ``make reset-x``
                                                                                 passes at both levels. The tile's chains lose 216 flops,
                                                                                 so the lengths in the integration notes (section 9) change
                                                                                 with the next netlist, whose chain file the flush test
                                                                                 reads.
DR-31  Another reader of the stored row bits or of the entry width     medium    No fault. Only ``read_row`` read them. The pT map still     exhaustive check (``in_row``, pT map and
       (the pT map, the model, a constraint or a script) would break             takes ``in_row`` from the intake through the same           isolation sums equal before and after), the
       or read the wrong bits.                                                   function, and the model takes the row from the track's eta  bench, 12 runs
                                                                                 at the readout. The stage table script matches
                                                                                 ``stored_entry`` and ``read_row`` by name, and no
                                                                                 constraint names the entries.
DR-32  The vectors hold the clamp edges only weakly. A mutant that     low       No fault in the change, and the exhaustive check covers     exhaustive check (all 4,096 codes)
       sends codes -640 to -513 to row 7 instead of row 0 passes all             these codes. A track with eta from -640 to -513 can be
       12 runs, and one that holds the high clamp at row 6 fails only            added to the model's ``limits`` case when the vectors are
       ``stale_slots``.                                                          next generated.
DR-33  The package function with early returns must be read alike by   low       No fault seen. Synthesis took it, and neither the bench's   the flow's equivalence check of the placed
       synthesis, the reference of the equivalence check and both                simulator nor that of the exhaustive check warns on the     netlist of run tile-6 against the RTL
       simulators.                                                               new lines. The placed netlist of run tile-6 is proved       (equivalent), the bench, 12 runs
                                                                                 equal to this RTL.
=====  ==============================================================  ========  ==========================================================  ==============================================

5. Register port after a core reset
===================================

A core reset that came after the host had seen ``cfg_ack``, while it still
held ``cfg_req``, let the core find the request again and perform the
access a second time, and a read whose acknowledge was crossing when the
reset came had its data reloaded while the configuration side sampled
them. Commit 5b7df54 mends the register port: the configuration side
lowers its request level when it takes the acknowledge, and the core side
starts no access for 32 core cycles after its reset. The change was
reviewed against the interface and the RTL by working the cases below
through it, in a stand-alone simulation of ``tmc_cfg_port`` with the top's
reset synchronizers and a model of the synchronizers' delay and
metastability, kept outside the project (1,800 to 5,000 reset phases a
sweep, ``cfg_clk`` at 10 and 3.1 ns). Rows DR-36, DR-39 and DR-40 rest on
reasoning alone, the others on that simulation. Each severity is that of
the failing case had it occurred.

The rows are listed below.

=====  ==============================================================  ========  ==========================================================  ==============================================
Row    Failing case                                                    Severity  Fix or finding                                              Covered by
=====  ==============================================================  ========  ==========================================================  ==============================================
DR-34  A core reset after the host has seen ``cfg_ack``, with          high      Fixed (commit 5b7df54). The configuration side lowers its   ``reset_handshake`` (fails on commit fb66203);
       ``cfg_req`` still high, lets the core find the request again              request level when it takes the acknowledge, and the core   the review's sweeps
       and perform the access a second time: ``CTRL``, a staged table            side starts no access for 32 core cycles after its reset.
       word or ``REFUSED`` are set again on the reset state.                     Swept over every phase of reads, writes and both table
                                                                                 commands at ``cfg_clk`` 10 and 3.1 ns, no access was
                                                                                 performed again after its acknowledge and none hung.
DR-35  A read whose acknowledge is crossing when the core reset comes  high      Fixed by the same change. A read returned the value from    ``reset_handshake``, ``read_data_steady``
       is started again after the reset, and ``core_rdata`` changes              before the reset or the one after it, never a mix, and      (fires on commit fb66203)
       0.28 ns before the ``cfg_clk`` edge that samples it, so the 32            ``core_rdata`` never changed within one core period before
       ``answer`` flops can take a mix of two words.                             or 0.3 ns after the sampling edge. The assertion
                                                                                 ``read_data_steady`` in the RTL checks this on every run.
DR-36  The 32-cycle pause could be short. From the reset reaching the  low       No fault at 100 MHz, with six cycles of margin. The margin  ``reset_handshake`` at ``cfg_clk`` 10 ns
       port, the acknowledge can be taken two configuration cycles               is gone for a ``cfg_clk`` period above 12.9 ns, so
       later and the lowered request reaches the core in 26 core                 interface section 6 now says the pause holds for 80 MHz or
       cycles, both 959.6 ps crossing bounds included (simulated                 faster. A pause cut to 16 cycles fails at 10 ns and passes
       worst 24).                                                                at 3.1 ns, so the check runs at 10 ns.
DR-37  A ``rst_n`` pulse shorter than a core cycle, or the             medium    No fault. The port always sees at least one reset edge,     ``reset_cfg``, the review's sweeps
       configuration reset at any phase, alone or with the core reset            and no access was acknowledged twice or with another's
       in either order of release, could hang the port or acknowledge            answer. A request held over a configuration reset is
       one access with another's answer.                                         performed again, as interface section 4 allows.
DR-38  Back-to-back accesses could overlap, or ``cfg_ack`` could fall  medium    No fault. ``cfg_ack`` rose 5 to 8 edges after ``cfg_req``   the bench, 12 runs; the review's 300 accesses
       outside the bounds of interface section 3.1, now that the                 at 10 ns (5 to 15 at 3.1 ns) and fell at most 3 edges
       request level falls at the acknowledge.                                   after ``cfg_req`` fell. A new request is taken only once
                                                                                 the old acknowledge has fallen on both sides.
DR-39  The hold cuts and the bound on the register port's crossings,   medium    Still true. The request words change only on a new          sign-off crossing check; ``reset_handshake``
       and the crossing waivers, rest on the request words and read              capture, which waits for the core's acknowledge to fall.
       data being held while sampled.                                            ``core_rdata`` is loaded only at a start, which needs the
                                                                                 request level to fall and rise again, or 32 cycles after a
                                                                                 core reset. The reasons in the constraints and the
                                                                                 sign-off configuration now say so.
DR-40  The pause counter adds flops to the top's scan chain and the    low       No fault. The six flops join the core clock's chain, which  ``scan-shift-top`` and ``reset-x`` in ``make
       assertion must be read by every tool.                                     stays odd and inverts. The assertion is off while           signoff``
                                                                                 ``scan_en`` is 1, is not in netlists, and is checked by
                                                                                 the bench's simulator without options. The four-state
                                                                                 reset check passes.
=====  ==============================================================  ========  ==========================================================  ==============================================
