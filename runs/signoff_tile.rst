.. ===========================================================================
.. signoff_tile.rst : first full sign-off run of the lane tile
.. ===========================================================================

=============================================
Lane tile sign-off
=============================================

1. Run
======

``signoff run signoff/tmc_tile.toml --record`` at commit 8d2270a, on the
layout of run tile-2 (RTL of a169342, latency 43). It took 26 minutes 34
seconds and wrote ``runs/signoff.csv``. The verdict was SIGNOFF PASS.

An earlier full run on the layout of run tile-1 failed the structure check
(four constant lane bits and eighteen unread input bits, now listed with
their reasons), and its equivalence, gate-level, power and IR-drop checks
failed because the RTL had moved to latency 43 during the run.

2. Report excerpt
=================

The verdict lines of the run, as printed:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    2 of 2 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  electrical   13 of 13 items passed, 358 s
    PASS  parasitics   3 of 3 items passed, 360 s
    PASS  corners      11 of 11 items passed, 362 s
    PASS  slack        30 of 30 items passed, 364 s
    PASS  routing      6 of 6 items passed, 446 s
    PASS  equiv        5 of 5 items passed, 453 s
    PASS  bench        15 of 15 items passed, 489 s
    PASS  coverage     3 of 3 items passed, 689 s
    PASS  drc          3 of 3 items passed, 880 s
    PASS  rtl          6 of 6 items passed, 950 s
    PASS  gatesim      24 of 24 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 1260 s
    PASS  exceptions   3 of 3 items passed, 1321 s
    PASS  constrained  19 of 19 items passed, 1322 s
    PASS  clocks       10 of 10 items passed, 1322 s
    PASS  sdc          20 of 20 items passed, 1324 s
    PASS  power        3 of 3 items passed, 1531 s
    PASS  ir           2 of 2 items passed, 1587 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

3. Main figures
===============

The main figures of the run are given below.

=================================  =====================================
Figure                             Value
=================================  =====================================
setup slack, func, SS              +14.9 ps
hold slack, func, FF               +12.0 ps
clock latency, skew, slew          236.8 ps, 28.1 ps, 31.4 ps
port skew                          15.7 ps
synthesized cells, registers       22,420, 7,884
placed cells, cell area            27,959, 5,002.0 um2
die, core                          85.704 x 92.376 um, 83.538 x 90.18 um
utilization (sign-off's count)     66.9%
wire length, vias                  173.7 mm, 292,918
power (workload, TT)               3.80 mW
static IR drop                     0.26% (1.83 mV), limit 1%
coverage, lines and branches       100%, 100%
mutants caught                     86.7% of all, 85.0% in control
DRC, router violations             0, 0
=================================  =====================================
