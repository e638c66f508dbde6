.. ===========================================================================
.. signoff_top.rst : full sign-off run of the routed top
.. ===========================================================================

=============================================
Top sign-off
=============================================

Sections 1 to 5 record the first full sign-off run (run top-4) and
section 6 run top-5. The runs of release 1.2 (run top-10, SIGNOFF PASS in
``make signoff`` and with the release bars) are in section 7.

1. Run
======

``signoff run signoff/tmc_top.toml -j 14 --record`` at commit f9bf438, on
the final layout of run top-4 after the routed repair (both passes), with
the tile views and GDS of tile-3, in both modes. The configuration lists
the unread link and reserved input bits and the tile chains' scan inputs,
and ``signoff/pending`` held the rows for slack and slew given below.
It took 68 minutes 24 seconds on fourteen cores, most of it in the DRC
(350 of the die's 1,749 windows), and wrote ``runs/signoff.csv``. The
verdict was SIGNOFF FAIL: 26 checks passed, clocks failed, and slack and
electrical stayed open under their pending rows.

2. Report excerpt
=================

The verdict lines of the run, as printed (reasons of the open rows cut):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 78 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  crossings    9 of 9 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  macros       15 of 15 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 658 s
    OPEN  electrical   7 of 13 items passed, 659 s
            fail slew/func/SS: 150 pins over; worst rebuffer6204/A 0.533 ns (at most 0.32), rebuffer14290/A 0.4768 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst remap31814/B 0.3924 ns (at most 0.32), rebuffer6204/A 0.391 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst remap31814/B 0.389 ns (at most 0.32), rebuffer6204/A 0.3267 ns (at most 0.32)
            fail slew/shift/SS: 150 pins over; worst rebuffer6204/A 0.533 ns (at most 0.32), rebuffer14290/A 0.4768 ns (at most 0.32)
            fail slew/shift/TT: 9 pins over; worst remap31814/B 0.3924 ns (at most 0.32), rebuffer6204/A 0.391 ns (at most 0.32)
            fail slew/shift/FF: 2 pins over; worst remap31814/B 0.389 ns (at most 0.32), rebuffer6204/A 0.3267 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 667 s
            fail setup/func/SS: -0.008179 ns (at least 0), u_stub_channel_s.tile_stb_data[77]$_DFF_P_/QN to u_tile_11/stb_data[77]; 3 of 16992 endpoints miss, by 0.01464 ns in all
    PASS  corners      11 of 11 items passed, 686 s
    PASS  gatesim      24 of 24 items passed, 796 s
    PASS  power        4 of 4 items passed, 999 s
    PASS  routing      6 of 6 items passed, 1359 s
    PASS  ir           2 of 2 items passed, 1431 s
    PASS  mutants      2 of 2 items passed, 1690 s
    PASS  lvs          7 of 7 items passed, 1759 s
    PASS  exceptions   3 of 3 items passed, 1911 s
    FAIL  clocks       14 of 16 items passed, 1911 s
            fail slew/func/TT: 260.88 ps (at most 60), u_dedup_4.cancel_a[6]$_DFF_P_/CLK; 56 of 4487 pins over
            fail slew/shift/TT: 260.88 ps (at most 60), u_dedup_4.cancel_a[6]$_DFF_P_/CLK; 56 of 4487 pins over
    PASS  constrained  19 of 19 items passed, 1912 s
    PASS  sdc          21 of 21 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 4092 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tmc_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

3. Main figures
===============

The main figures of the run are given below.

=================================  ===============================================
Figure                             Value
=================================  ===============================================
setup slack, func, SS              -8.2 ps, three ends (``u_stub_channel_s`` to
                                   ``u_tile_11/stb_data[77]``)
hold slack                         met in every mode and corner
slew over 320 ps                   150 pins at SS, 9 at TT, 2 at FF (worst
                                   ``rebuffer6204/A``, 533 ps at SS)
clock slew at the registers        56 of 4,487 clock pins over 60 ps at TT
                                   (worst 260.9 ps, ``u_dedup_4`` cancel
                                   registers)
static IR drop                     VDD 1.11%, VSS 1.19% (the top's share is 2%)
power (workload, TT)               124.9 mW (each tile counted with its own 3.74 mW)
mutants caught                     96.7% of all, 95.0% in control
coverage, lines and branches       99.9%, 98.9%
routing, LVS                       no violation, every pin on its net
DRC                                0 violations on 350 of 1,749 windows; 244,716 markers
                                   in 16 rules that stock blocks break too,
                                   not judged
=================================  ===============================================

4. Diagnosis
============

The setup miss is on the stub half of the south channel, whose stage
stands at the channel's east end and drives the tiles at its far west end
(about 440 um). The flat timing, timed by the layout tool on the same
netlists and parasitics, reads +0.4 ps there; sign-off's timer reads 8.6 ps
less.

The slew misses are long repair-buffered nets where the channels are full,
and the routed repair left them. The clock slew misses come from the routed
repair itself: its first pass delayed the clocks of late pair-unit
registers of ``u_dedup_4`` through a long weak branch. (Run top-5 showed
this reading to be wrong: the slow clocks are the register leaves onto
which the repair moves the SRAM clock pins; see section 6.)

5. Open
=======

The three misses stand in ``signoff/pending`` with these figures. The next
steps are a broadcast stage for the south channel nearer its middle, a
routed repair that keeps the clock tree as built and sizes the drivers of
the long nets, and a second full sign-off run.

6. Run top-5
============

The top of run top-5 (RTL with the reset stages, commit 6a535ed, run
record "Top, reset stages and south stub stage") was signed off in full
with ``signoff run signoff/tmc_top.toml``, on eleven cores, with the tile
views of tile-3. The lines of its failing and open checks are given below
(reasons of the open rows cut, paths shortened).

::

    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 137 pins over; worst _45867_/A 0.4735 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst rebuffer31095/Y 26.78 fF (at most 23.04)
    OPEN  slack        37 of 42 items passed
            fail setup/func/SS: -0.11735 ns (at least 0), u_tile_5/dup_id[66] to u_dedup_4.cancel_a[9]$_DFF_P_/D; 193 of 17000 endpoints miss
            fail output_setup/func/SS: -0.15682 ns (at least 0), u_mu_out.mu_data[29]$_DFF_P_/QN to mu_data[29]; 5 of 98 endpoints miss
            fail hold/func/FF: -0.001957 ns (at least 0), stb_data[7] to u_stub_rx.word_phi[7]$_DFF_P_/D; 2 of 17026 endpoints miss
    FAIL  lvs          6 of 7 items passed
            fail shorts: 7 shorts: _26177_ to net1863, _00903_ to _25952_, _26735_ to net1856, ...
    FAIL  routing      4 of 12 items passed
            fail shorts: 7 shorts: _26735_ to net1856 on M2 at 458.604 211.527 um, ...
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 66.239 ps (at most 60), u_dedup_0.cancel_b[8]$_DFF_P_/CLK; 15 of 4491 pins over
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (459.82, 212.22) in tmc_top
    FAIL  record       16 of 19 items passed
            fail setup_slack_ns: -0.15682, recorded as -0.008179 (within 0.0192)
    SIGNOFF FAIL tmc_top (not signed off): 23 passed; failed: routing, drc, lvs, record; open: slack, clocks, electrical

The run took 53 minutes, most of it in the DRC (350 of 1,749 windows).
Equivalence, gate-level simulation, crossings, structure, mutants (96.7%
and 95.0%), coverage, power (125.1 mW, an estimate, as the SRAM power is
assumed), IR drop (VDD 1.01%, VSS 0.97%; with the tile's, 1.23% and 1.21%
against 3%) and the timing corners passed. The record check compared the
run with run top-4's figures in ``runs/signoff.csv``, which now holds this
run's. Against run top-4, setup is 109 ps worse,
because the routed repair could route few of its changes in this
layout's fuller channels, and the router's seven shorts at the strip's
west edge fail LVS and routing. The clock slew fell from 260.9 ps on 56
pins to 66.2 ps on 15, from the SRAM clock buffers of the final stage,
whose threshold of 50 ps was set on the layout's own extraction, which
reads these pins lower than sign-off does.

7. Release 1.2
==============

Run top-10 (commit ``de2d1ac``, run record "Lane tile, area recovered at
its cause"), on the views and GDS of run tile-6, was signed off twice on
the build of ``make signoff SIGNOFF_ARGS=--record`` from an empty folder:
in that run, after the tile's own run, with the record written::

    SIGNOFF PASS tmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and then with ``signoff run signoff/tmc_top.toml --release -j 8``, whose
check of levels read the tile's run of the same ``make signoff``. The
release run's verdict lines, as printed, are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  crossings    9 of 9 items passed, 173 s
    PASS  rtl          6 of 6 items passed, 384 s
    PASS  bench        16 of 16 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 573 s
    PASS  parasitics   3 of 3 items passed, 601 s
    PASS  electrical   13 of 13 items passed, 635 s
    PASS  slack        42 of 42 items passed, 643 s
    PASS  corners      11 of 11 items passed, 646 s
    PASS  macros       15 of 15 items passed, 648 s
    PASS  coverage     3 of 3 items passed, 651 s
    PASS  gatesim      24 of 24 items passed, 904 s
    PASS  power        4 of 4 items passed, 904 s
    PASS  routing      6 of 6 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1303 s
    PASS  lvs          7 of 7 items passed, 1431 s
    PASS  clocks       16 of 16 items passed, 1854 s
    PASS  exceptions   3 of 3 items passed, 1854 s
    PASS  constrained  19 of 19 items passed, 1855 s
    PASS  sdc          21 of 21 items passed, 1858 s
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 5874 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup at SS is +0.7 ps and hold at FF +7.2 ps; the power is 125.05 mW at
TT on the workload (each tile at its own run's 3.762 mW), and the static
drop 0.97% on VDD and 0.90% on VSS. The record check compared the run
with the figures that the ``make signoff`` run wrote to
``runs/signoff.csv``. The same figures came from the same commands at
commit ``a05ca16``, whose build was lost before its top's release run
ended.

8. Run top-11
=============

Run top-11 (the mended register port, run record "Top, register port
mended"), on the views and GDS of run tile-6, was signed off in ``make
signoff SIGNOFF_ARGS=--record`` from an empty build folder in a clean
clone of commit ``ebe53ff`` (2026-12-22), after the tile's own run. Its
verdict lines, as printed, are given below. The release run
(``--release``) was not made on this build.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  crossings    9 of 9 items passed, 134 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  rtl          6 of 6 items passed, 316 s
    PASS  bench        16 of 16 items passed, 318 s
    PASS  parasitics   3 of 3 items passed, 605 s
    PASS  electrical   13 of 13 items passed, 606 s
    PASS  slack        42 of 42 items passed, 612 s
    PASS  corners      11 of 11 items passed, 616 s
    PASS  coverage     3 of 3 items passed, 619 s
    PASS  macros       15 of 15 items passed, 761 s
    PASS  power        4 of 4 items passed, 923 s
    PASS  gatesim      24 of 24 items passed, 928 s
    PASS  routing      6 of 6 items passed, 984 s
    PASS  lvs          7 of 7 items passed, 1296 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  clocks       16 of 16 items passed, 1761 s
    PASS  exceptions   3 of 3 items passed, 1761 s
    PASS  constrained  19 of 19 items passed, 1761 s
    PASS  sdc          21 of 21 items passed, 1763 s
    PASS  mutants      2 of 2 items passed, 2510 s
    PASS  drc          3 of 3 items passed, 4752 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +12.0 ps and hold at FF +8.2 ps, against +0.7 ps and
+7.2 ps on run top-10. The power is 125.6 mW at TT on the workload (each
tile at its own run's 3.80 mW), the static drop 0.97% on VDD and 0.90% on
VSS, and 29 of 30 drawn mutants and 19 of 20 in control logic were caught
(survivors 5 and 103, as on run top-10). The DRC ran on 350 of the die's
1,749 windows, as on earlier runs. The top's global route after the tree
had ended 2 tracks over the router's margin, which ``signoff/pending``
lists as the top's open miss; the router's own DRC count at the end of
detailed routing was 0.
