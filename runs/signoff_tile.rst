.. ===========================================================================
.. signoff_tile.rst : full sign-off runs of the lane tile
.. ===========================================================================

=============================================
Lane tile sign-off
=============================================

1. Runs
=======

``signoff run signoff/tmc_tile.toml -j 8 --record`` at commit 2c25869, on
the layout of run tile-3 (RTL of bd3eead, latency 43): the tile with pins
on both long edges and two M6 corridors left open for the top. It took 32
minutes 29 seconds on eight cores, beside the top's layout runs, and wrote
``runs/signoff.csv``. The verdict was SIGNOFF PASS.

The first full run, at commit 8d2270a on the layout of run tile-2 (all
data pins on the north edge), also gave SIGNOFF PASS in 26 minutes 34
seconds. Its figures are given beside the new ones below. An earlier run on
the layout of run tile-1 failed the structure check (four constant lane
bits and eighteen unread input bits, now listed with their reasons), and
its equivalence, gate-level, power and IR-drop checks failed because the
RTL had moved to latency 43 during the run.

2. Report excerpt
=================

The verdict lines of the run at 2c25869, as printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 28 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  lvs          7 of 7 items passed, 212 s
    PASS  equiv        5 of 5 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 240 s
    PASS  corners      11 of 11 items passed, 242 s
    PASS  slack        30 of 30 items passed, 243 s
    PASS  routing      6 of 6 items passed, 424 s
    PASS  crossings    2 of 2 items passed, 538 s
    PASS  coverage     3 of 3 items passed, 675 s
    PASS  exceptions   3 of 3 items passed, 1170 s
    PASS  constrained  19 of 19 items passed, 1171 s
    PASS  clocks       10 of 10 items passed, 1171 s
    PASS  sdc          20 of 20 items passed, 1174 s
    PASS  bench        15 of 15 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  rtl          6 of 6 items passed, 1596 s
    PASS  power        3 of 3 items passed, 1678 s
    PASS  gatesim      24 of 24 items passed, 1703 s
    PASS  ir           2 of 2 items passed, 1750 s
    PASS  mutants      2 of 2 items passed, 1942 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

3. Main figures
===============

The main figures of the two passing runs are given below.

=================================  ===========================  ===========================
Figure                             tile-2 (8d2270a)             tile-3 (2c25869)
=================================  ===========================  ===========================
setup slack, func, SS              +14.9 ps                     +19.0 ps
hold slack, func, FF               +12.0 ps                     +12.5 ps
clock latency, skew, slew          236.8 ps, 28.1 ps, 31.4 ps   261.3 ps, 24.9 ps, 27.3 ps
port skew                          15.7 ps                      12.0 ps
synthesized cells, registers       22,420, 7,884                22,420, 7,884
placed cells, cell area            27,959, 5,002.0 um2          28,041, 5,019.5 um2
die, core                          85.704 x 92.376 um           85.704 x 92.376 um
utilization (sign-off's count)     66.9%                        67.1%
wire length, vias                  173.7 mm, 292,918            171.6 mm, 289,518
power (workload, TT)               3.80 mW                      3.74 mW
static IR drop                     0.26%, limit 1%              0.24%, limit 1%
coverage, lines and branches       100%, 100%                   100%, 100%
mutants caught                     86.7% of all, 85.0% control  86.7% of all, 85.0% control
DRC, router violations             0, 0                         0, 0
=================================  ===========================  ===========================

The IR drop of tile-3 is fed over 15 M6 pin shapes for each rail, against
21 before, since six strap pairs give way to the corridors; it stays well
inside the tile's 1% share.

4. Run at the reset stages
==========================

The tile was built again from a clean build folder at commit b0b6765,
whose RTL differs from tile-3's only in the top, and signed off again
(``signoff run signoff/tmc_tile.toml``, eight cores, 17 minutes). The
layout came out the same as tile-3's, and every figure of the table above
repeated: SIGNOFF PASS, 27 checks passed, setup +19.0 ps, hold +12.5 ps,
IR drop 0.24%. The run before it, at commit ceacc8b, failed two checks.
Its bench had fourteen runs, where sign-off takes twelve at most, and its
gate-level runs failed from random start states, because the bench looked
at ``mu_valid`` two edges after ``rst_n`` fell, one edge before the reset
stages clear it. Both were fixed in the bench (two runs carry two tests
each, and the check starts at the third edge).

5. Release 1.2
==============

Run tile-6 (commit ``de2d1ac``, run record "Lane tile, area recovered at
its cause") was signed off twice on the build of ``make signoff
SIGNOFF_ARGS=--record`` from an empty folder: in that run (SIGNOFF PASS,
27 checks, with the record written) and then with ``signoff run
signoff/tmc_tile.toml --release -j 4``, which took 63 minutes beside the
top's sign-off. The release run's verdict lines, as printed, are given
below.

::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 44 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 223 s
    PASS  equiv        5 of 5 items passed, 313 s
    PASS  crossings    2 of 2 items passed, 481 s
    PASS  electrical   13 of 13 items passed, 870 s
    PASS  parasitics   3 of 3 items passed, 871 s
    PASS  corners      11 of 11 items passed, 874 s
    PASS  slack        30 of 30 items passed, 874 s
    PASS  grid         7 of 7 items passed, 886 s
    PASS  exceptions   3 of 3 items passed, 2064 s
    PASS  clocks       10 of 10 items passed, 2065 s
    PASS  constrained  19 of 19 items passed, 2065 s
    PASS  sdc          20 of 20 items passed, 2067 s
    PASS  routing      6 of 6 items passed, 2186 s
    PASS  bench        15 of 15 items passed, 2299 s
    PASS  power        3 of 3 items passed, 2320 s
    PASS  rtl          6 of 6 items passed, 2459 s
    PASS  ir           2 of 2 items passed, 2499 s
    PASS  coverage     3 of 3 items passed, 2652 s
    PASS  drc          3 of 3 items passed, 3157 s
    PASS  gatesim      24 of 24 items passed, 3299 s
    PASS  mutants      2 of 2 items passed, 3760 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tmc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS is +11.1 ps and hold at FF +9.1 ps, the power 3.76 mW at TT on
the workload, and the static drop 0.28% on VDD and 0.25% on VSS. The same
verdicts came from the same commands at commit ``a05ca16``, whose build
was lost.

6. Run tile-6 in make signoff at ebe53ff
========================================

The tile, unchanged since run tile-6 and rebuilt from an empty folder to
the same database (sha256 887a90bf8204), was signed off first in the same
``make signoff`` run as run top-11 (clean clone of commit ``ebe53ff``,
2026-12-22)::

    SIGNOFF PASS tmc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup at SS is +11.1 ps and hold +9.1 ps, as before. The power on the
workload is 3.80 mW at TT (3.76 mW at commit ``de2d1ac``); the bench's
runs changed since (``reset_handshake`` added, ``dr1_banks`` and
``dr2_dedup`` in one run), and the cause of the difference was not
traced. Its release run was not made on this build.
