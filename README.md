# Fruiteater-TMC

Fruiteater-TMC is the track-to-muon correlator of a level-1 muon trigger
ASIC, in ASAP7 at 1.042 GHz. Twelve lane tiles (`tmc_tile`) each take one
30-degree lane of tracks, propagate every track to four muon stations, score
it against the stubs held for the lane, resolve shared stubs, compare their
stub slots with the previous lane's to cancel duplicates, and compute an
isolation sum. The top (`tmc_top`) holds the tiles, one 256 x 128 window
SRAM per lane, the stub distribution, the register port and the 64-bit muon
stream, which carries the first 24 muons of every 26-cycle crossing at a
fixed latency.

![Top, routed](doc/images/tmc_top.png)

The picture is the routed top (520.56 x 326.16 um, run top-11), drawn by
`scripts/layout_picture.sh` from its final DEF. The tiles stand in three
rows, the middle row mirrored north to south, with the PLL keep-out at the
southwest corner; the vertical wires over the tiles are the top's M7 (among
them the stub feeds that drop over tiles 4 and 5 on the east side), and
the lighter bands across them the tiles' M6 corridors. The grey box in the
gap between tiles 8 and 7 is the muon collection.

![Lane tile, routed](doc/images/tmc_tile.png)

The routed lane tile (85.70 x 92.38 um, run tile-6), drawn the same way.

## Status

The figures below come from the runs named beside them; the run table in
`runs/` gives each run's commit. The RTL was frozen at commit `bd3eead`
(latency 43, specification section 10) and changed four times since: two
plain flops after each reset synchronizer (commit `bb537f7`, design review
row DR-15), the duplicate check of each lane pair moved from a unit of the
top into the tile of the pair's lane (k + 1) mod 12 (commit `5c0e12e`,
DR-18), the candidate buffer's entries no longer holding the isolation
row, which is taken from the stored pseudorapidity at the read (commit
`8d461e7`, design review section 4), and the register port's mend (commit
`5b7df54`, design review section 5): the configuration side lowers its
request level when it takes the acknowledge, and the core side starts no
access for 32 core cycles after a core reset, so that an access
acknowledged before a core reset is not performed again and read data stay
put while the configuration side samples them. The testbench run
`reset_handshake` and the RTL's assertion `read_data_steady` fail on the
port as it was.

The layouts are run tile-6 (unchanged) and run top-11 (run record "Top,
register port mended"). `make signoff SIGNOFF_ARGS=--record` in a clean
clone of commit `ebe53ff`, with an empty build folder and pinned threads
(2026-12-22), moved to commit `8fc2422` before the project's checks (release 1.3
below), rebuilt both levels to GDS, tile first, and gave SIGNOFF PASS for `tmc_tile` (27 checks) and `tmc_top` (29 checks) in both modes, with the project's own checks passing in the same run: the scan shift through every chain, the four-state reset check, the reset assertion check, flat timing in every mode, the IR sum, the SLVT share and the target checks of both levels (no check failed; the top's target check lists one open row, below).
`runs/signoff.csv` is that run's record.

The top's global route after the clock tree ends 2 tracks over the
router's margin, at two gcell edges where the router found free tracks
(the north channel beside tile 3's read-word pins and the north band over
tile 2, the places where the last tracks of runs top-9 and top-10 stood).
Eleven trials of floorplan, repeater and margin changes moved the last
tracks between the channels' narrowest places without removing them (run
record, section 3). The miss stands in `signoff/pending` with its figure,
`make grt-top` routes on at up to that figure, and the detailed route ends
with 0 violations. Detailed routing therefore starts from a global route
with overflow, which the team's rule allows only with none, and while the
row stands the design is not counted as signed off.

## Release 1.3

Release 1.3 is commit `8fc2422`: run tile-6 and run top-11, as the `make
signoff` run above built them. That run was started from a clean clone
of commit `ebe53ff`; before its project checks ran, the clone was moved
to `8fc2422`, which changes only the reset assertion check (it reads the
RTL without assertions, since its frontend takes no concurrent ones) and
nothing that the layouts or the sign-off command read. The later commits
change documents, run records and the Makefile's labels of the layouts' runs only. The release runs (`signoff run --release`) were not made on this build. While the global route's overflow stands in `signoff/pending` as the top's open miss, release 1.3 is released under the requirements' rule for a target that three well-founded attempts have missed, and it is **not counted as a signed-off release**, although both levels give SIGNOFF PASS. The hand-off folder is what `make handoff` built from commit `8fc2422` and that build (`build/handoff`, manifest naming commit `8fc2422`, tree clean, the layouts' runs labelled as built at `ebe53ff`).

The figures before (release 1.2: runs tile-6 and top-10) and after
(release 1.3: runs tile-6 and top-11) are listed below.

| Figure | Release 1.2 | Release 1.3 | Run, source |
|---|---|---|---|
| Core access after a core reset held over an acknowledged write | performed again (6 of 8 cases of `reset_handshake`) | not performed again (0 of 8) | port of `fb66203`, `5b7df54`; bench |
| Read data changing under the configuration side's sample | on 3 of 10 reads crossing a core reset | never (`read_data_steady`) | bench `reset_handshake` |
| Global route overflow after the tree | 0 | 2 tracks (open, `signoff/pending`) | top-10, top-11; `make grt-top` |
| Detailed route violations | 0 | 0 | top-10, top-11 |
| Routed repair: buffers, hold cells | 6,391, 1,276 | 6,341, 1,635 | top-10, top-11 |
| Final views, setup at SS | +2.1 ps | +10.0 ps | top-10, top-11 |
| Setup at SS, tile and top (sign-off) | +11.1 ps, +0.7 ps | +11.1 ps, +12.0 ps | `make signoff` runs |
| Hold, tile and top (sign-off) | +9.1 ps, +7.2 ps | +9.1 ps, +8.2 ps | `make signoff` runs |
| Flat timing, func SS setup and FF hold | +2.9 ps, +13.5 ps | +10.0 ps, +13.5 ps | `make flat-timing` in `make signoff` |
| Top registers' insertion at SS, mean and spread | 715.3 ps, 62.2 ps | 696.4 ps, 67.8 ps | `make clock-report` |
| SLVT share, tile and top | 8.6%, 17.5% (not held by a check) | 8.6%, 17.9% | `make vt-share` in `make signoff` |
| Top power at TT on the workload | 125.05 mW | 125.60 mW | sign-off power check |
| IR drop summed over the levels, VDD and VSS | 1.24%, 1.16% | 1.25%, 1.16% | `make ir-sum` |

## Release 1.2

Release 1.2 is commit `de2d1ac`: the layouts of run tile-6 and run
top-10, as the `make signoff` run above built them. The later commits
change documents, the run table, the run records and the Makefile's
labels of the layouts' runs only. It is a signed-off release. Verdicts
of the release runs (`signoff run --release` on that build, 2026-12-21,
lock and record included, the record being `runs/signoff.csv` from the
`make signoff` run): `tmc_tile` SIGNOFF PASS, 28 checks; `tmc_top`
SIGNOFF PASS, 30 checks. The gate-level runs of both show the workload bit-exact
against the model at latency 43. The hand-off folder is what `make
handoff` built from commit `de2d1ac` and that build (`build/handoff`,
manifest naming commit `de2d1ac`, tree clean, the layouts' runs labelled
on the command line as built at `de2d1ac`).

The figures before (release 1.1: runs tile-5 and top-9) and after
(release 1.2: runs tile-6 and top-10) are listed below.

| Figure | Release 1.1 | Release 1.2 | Run, source |
|---|---|---|---|
| Tile utilization (synthesized cells over the frozen core) | 61.2% (miss) | 60.0% | tile-5, tile-6; `scripts/check_targets.sh` |
| Tile cells, registers, area at synthesis | 23,121, 7,908, 4,034.1 um2 | 22,869, 7,692, 3,960.8 um2 | tile-5, tile-6; `scripts/area_report.py` |
| Global route overflow after the tree | 3 tracks (miss) | 0 | top-9, top-10; `make grt-top` |
| `make signoff` from an empty folder | stops at the global route | SIGNOFF PASS at both levels, the project's checks passing | top-9 at `7d9f9d6`; top-10 at `de2d1ac` (and at `a05ca16`, build lost) |
| Hold cells of the repair after the tree (lane port, stub port, other) | 2,683 (2,140, 294, 249) | 2,743 (2,219, 282, 242) | top-9, top-10; clock tree stage log |
| Setup buffers of the repair after the tree | 0 | 0 (the repair only sizes and swaps) | top-9, top-10 |
| Routed repair's setup margin on port and tile clock pins | 35 ps, from run top-8's views | 45 ps, the larger of two measured offsets (flat timing's reference 36.9 ps later at SS; sign-off 43.7 ps slower than the layout's extraction on a strip-to-tile path) | top-8, top-10; run record "Lane tile, area recovered at its cause" |
| Final touch-up's hold margin at output ports | 40 ps | 20 ps | top-9, top-10 |
| Final touch-up's delay cells | 700 | 548 | top-9, top-10; final stage log |
| Top registers' insertion at SS, mean and spread | 708.2 ps, 74.8 ps | 715.3 ps, 62.2 ps | top-9, top-10; `make clock-report` |
| Registers behind the strip's clock gates, spread at SS | 74.8 ps | 26.2 ps | top-9, top-10; `make clock-report` |
| Tiles' registers against the top's mean, SS and FF | +12 ps, +1 ps | +9.0 ps, +0.3 ps | top-9, top-10; `make clock-report` |
| Setup at SS, tile and top (sign-off) | +5.3 ps, +13.1 ps | +11.1 ps, +0.7 ps | `make signoff` runs |
| Hold at FF, tile and top (sign-off) | +12.9 ps, +3.2 ps | +9.1 ps, +7.2 ps | `make signoff` runs |
| Flat timing, func SS setup and FF hold | +24.1 ps, +9.3 ps | +2.9 ps, +13.5 ps | `make flat-timing` in `make signoff` |
| Top power at TT on the workload | 124.5 mW | 125.1 mW (by group below) | top-9 release run, top-10 `make signoff` run; `scripts/power_groups.py` |
| Tile power at TT on the workload | 3.75 mW | 3.76 mW | tile-5, tile-6 sign-off |
| IR drop summed over the levels, VDD and VSS | 1.19%, 1.13% | 1.24%, 1.16% | `make ir-sum` |

The top's power at TT on the sustained workload by group, in mW, from
the instance table of each run's power check (`scripts/power_groups.py`)
and the check's notes (each tile at its own run's power; 3 mW for each
window SRAM, as the limits assume):

| Group | Release 1.1 (top-9, release run) | Release 1.2 (top-10, `make signoff` run) |
|---|---|---|
| Clock network (tree, clock gates, delay cells on clock nets) | 3.21 | 3.58 |
| Registers | 4.03 | 4.08 |
| Logic (repair buffers and hold cells included) | 1.02 | 1.06 |
| SRAMs, by their Liberty | 35.20 | 35.19 |
| Tiles, 12 at their own runs' power | 45.01 (3.751 each) | 45.14 (3.762 each) |
| SRAMs, the limits' 3 mW each | 36.00 | 36.00 |
| Total, as the check reports it | 124.47 | 125.05 |

The check counts each SRAM with both its Liberty power and the 3 mW of
the limits; the total is given as the check reports it. The clock
network rose by 0.37 mW between the runs; the rise was not traced to
its cells. The recorded figure is now the
`make signoff` run's 125.05 mW (79.5 mW was recorded at release 1.1,
while the tile's run had not ended).

## Release 1.1

Release 1.1 is made from the layouts of run tile-5 and run top-9 in the
build of that release (top at commit `3ec8032`; the later commits change
documents, the run table, the pending list and the order of `make
signoff` only). It is released under the requirements' rule for a target
that three different, well-founded attempts have missed, and it is **not
a signed-off release**:

- `make signoff` from an empty build folder stops at the top's global
  route after the clock tree (3 tracks of overflow on this layout).
- Tile utilization is 61.2% against 60% within one point.

Both stand in `signoff/pending` as the project's rows. Release 1.1 is
commit `52b5059`. Verdicts of the release runs (`signoff run --release`
on that build, 2026-12-21, lock and record included, the record being
`runs/signoff.csv` from the `make signoff` run above): `tmc_tile`
SIGNOFF PASS, 28 checks; `tmc_top` SIGNOFF FAIL on its record check alone (29 checks passed): the power figure recorded by the `make signoff` run, 79.5 mW, was taken while the tile's own run, which gives each tile's power, had not yet ended, and this run reads 124.5 mW; the record was not written again (open). The gate-level runs of
both show the workload bit-exact against the model at latency 43. The
hand-off folder is what `make handoff` built from commit `52b5059` and
that build (`build/handoff`, manifest naming commit `52b5059`, tree
clean).

## Release 1.0

Release 1.0 is commit `4c4d235`: the layouts of runs tile-5 and top-6. It
is released under the hand-off issue's rule for targets still missed
after three attempts, and it is **not a signed-off release**:

- `make signoff` stops at the top's global route after the clock tree,
  35 tracks of overflow (cause: the north channel's cut between tiles 3
  and 4, where all of the channel's traffic to and from the strip passes;
  run records "Top, duplicate check in the tiles" and "Top, global route
  overflow at the channel's east end").
- Tile utilization is 61.2% against 60% within one point (cause: the
  duplicate check moved into the frozen tile, DR-18, DR-21; three
  attempts in the second run record, section 6).

Neither is a check of the sign-off command. At release 1.0 both were kept
out of `signoff/pending` (the utilization stood in a separate list of the
target check), so the release run below passed while the two misses stood
open: it does not make release 1.0 a signed-off release. Both now stand in
`signoff/pending` as the project's own rows, under keys without a colon,
with their figures and causes.

Verdicts of the release run (`signoff run --release`, commit `4c4d235`,
2026-12-20, on the clean build of those layouts): `tmc_tile` SIGNOFF PASS,
28 checks; `tmc_top` SIGNOFF PASS, 30 checks; the gate-level runs of both
show the workload bit-exact against the model at latency 43. The hand-off
folder is what `make handoff` builds from that commit and build
(`build/handoff`, manifest naming commit `4c4d235`, tree clean).

## Closed and open

Closed: the specification and interface (`doc/`), the bit-exact model and
its vectors, the full RTL of both levels at `STUBS_PER_STATION` = 3, the
self-checking testbench (12 runs of 17 tests, bit-exact, latency 43 on
every crossing), coverage and mutants in CI, the constraints of both levels
and modes, both levels to GDS and hand-off views (`make handoff`), the
stage table (`make stage-table`), flat timing met in every mode and
corner, the scan shift through every chain, the four-state reset check,
the reset assertion check, the IR sum, the SLVT share held by `make
signoff`, the top's own clock tree with its balance at both corners and
of each clock gate's leaf tree (`make clock-report`), the tile's
utilization (60.0%, run tile-6), the tile's pins frozen for the top, the
constraints read after the wires in every session that times or repairs
the design, the register port's mend for a core reset during an access
(design review section 5), and `make signoff` from an empty
folder passing at both levels with the project's checks (run top-11).

Open (of these, the global route's overflow and the isolation row's clamp
case stand in `signoff/pending`):
- The top's global route after the tree ends 2 tracks over the router's
  margin (run top-11), where run top-10 had ended with none; the last
  tracks move between the channels' narrowest places with any change
  (twelve trials in the run record, 1 to 19 tracks). The structural cause
  is the demand at those places: at the north channel's east end the
  stub broadcast (about 150 nets), tile 3's read word (96) and the muon
  words of tiles 3 and 4 (119) cross together. Detailed routing starts
  from it with 0 violations at the end.
- The routed repair is no touch-up. On run top-11 it inserted 6,341
  buffers and 1,635 hold cells over its rounds (top-10: 6,391 and
  1,276), against the aim of under 1% of the top's cells. Why the routed
  wires stand so far beyond the estimate after the tree was not
  measured.
- Mutants survive in the `make signoff` run, the same as at release 1.2:
  the tile's 11, 12, 16, 93, 104 and 107 (the duplicate check's `lower`
  term, the window interface's read strobe, the prediction's
  pseudorapidity clamp, the candidate buffer's start and quality gate,
  the resolver's tally) and the top's 5 and 103 (the duplicate check, the
  window table read). Whether any is equivalent was not analysed, and no
  test was added for them.
- The testbench holds the isolation row's clamp edges only weakly: a
  mutant that sends pseudorapidity codes -640 to -513 to row 7 passes all
  runs (design review DR-32); no such track has been added to the vectors.
- The core-reset run's replay of the workload sends no muon even with
  `RUN` set, because the cleared accept ranges take only stubs at azimuth
  0, so it would not show a `RUN` write repeated after the reset; the
  new run `reset_handshake` covers that case with traffic of its own. The
  bench accepts `cfg_ack` 2 `cfg_clk` cycles after `cfg_req` at the
  earliest, where interface section 3.1 gives 4.
- The lane and stub port registers still take most of the 2,625 hold
  cells after the tree (2,109 stand in the north band), and their input
  buffers are sized for hold. Their clock paths share only the root with
  the budgets' reference register.
- Two timing offsets are covered by the routed repair's 45 ps setup
  margin on the port and tile clock pins, measured on run top-10 and not
  removed (flat timing's reference 36.9 ps later at SS; sign-off 43.7 ps
  slower than the layout's extraction on a strip-to-tile path, cause not
  found).
- The trunk was not shortened: the top's registers' mean insertion is
  696.4 ps at SS (715.3 ps on run top-10), and the lane port tap of band
  0 comes out at 744.5 ps at SS.
- Flat timing counts 888 drivers without parasitics, each
  without a load (108 on run top-9); the rise was not traced.
- The requirements place duplicate cancellation at the top; its comparison
  now stands in the tiles (DR-18, DR-22).

## Targets and results

Each measured figure names its run (records in `runs/`). SS is the slow
corner (0.63 V, 100 C), with 5% derates and 30 ps setup and 10 ps hold
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.042 GHz (0.9596 ns) | met at both levels and flat | tile-6, top-11 `make signoff` |
| Setup at SS | slack at least 0 | tile +11.1 ps; top +12.0 ps; flat +10.0 ps | tile-6, top-11 `make signoff` |
| Hold at SS and FF | slack at least 0 | tile +9.1 ps; top +8.2 ps (FF); flat +13.5 ps (FF) | tile-6, top-11 `make signoff` |
| Flat timing across the hierarchy | every mode at SS and FF | met in func and shift at SS and FF (worst: func SS setup +10.0 ps, FF hold +13.5 ps); 888 drivers without a load have no parasitics | `make flat-timing` in `make signoff`, top-11 |
| Global route after the tree | no overflow (flow gate) | not met: 2 tracks over the router's margin, with free tracks (open, `signoff/pending`); detailed route 0 violations | `make grt-top`, top-11 |
| Routed repair | a touch-up, under 1% of the top's cells (aim) | not met: 6,341 buffers and 1,635 hold cells over its rounds | top-11 |
| Latency | at most 52 cycles, equal on every crossing | 43 cycles, spread 0 | bench `workload` |
| Throughput | 288 tracks per crossing | 288 | bench `workload` |
| Muons bit-exact against the model | all runs | 12 of 12 runs (17 tests) | `tb/run_bench.sh`, sign-off bench |
| Tile size (estimate) | 24,000 cells | 22,869 cells at `STUBS_PER_STATION` = 3 | tile-6 synthesis |
| Top's own size (estimate) | 16,000 cells | 12,483 cells, buffers and ties aside (12,487 synthesized) | top-11 sign-off, size |
| SLVT share | at most 32% at each level | tile 8.6%, top 17.9% | `make vt-share` in `make signoff`, tile-6, top-11 |
| Tile utilization | 60% | 60.0% of the frozen core synthesized (63.3% placed) | `scripts/check_targets.sh`, tile-6 |
| Channels between tiles | at most 12 um | 11.928 um widest | top-11 |
| Outline | 1.6:1, 70 x 70 um keep-out at the southwest | 520.560 x 326.160 um (1.596:1), keep-out empty and blocked on M1 to M7 | top-11 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.28%, VSS 0.25%; top VDD 0.97%, VSS 0.90%; sum 1.25% and 1.16% | tile-6, top-11 sign-off, `make ir-sum` |
| Power | (reported) | tile 3.80 mW; top 125.6 mW at TT on the workload, tiles and SRAMs included | tile-6, top-11 sign-off |
| Input and output budgets | 430, 400, 4500 ps in; 500, 4500 ps out | in the constraints; sign-off's sdc check passes | tile-6, top-11 sign-off |
| Mutants | 26 of 30, 14 of 20 | tile 90.0% and 85.0%; top 96.7% and 95.0% (29 of 30, 19 of 20) | tile-6, top-11 sign-off |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.9% and 98.9% | tile-6, top-11 sign-off |
| Scan chains flushed | every chain | 26 of 26 chains (tile 3,846 flops a chain; top 4,117 and 86) | `make scan-shift-tile scan-shift-top` in `make signoff`, top-11 |
| Control outputs after reset | none unknown | none unknown | `make reset-x` in `make signoff` |
| Reset assertion on clock edges | every asynchronous flop feeds two plain flops | 4 flops, no violation | `make reset-assert` in `make signoff` |
| Sign-off | SIGNOFF PASS at every level | tile PASS (27 checks); top PASS (29 checks); the global route's overflow open in `signoff/pending` | tile-6, top-11 |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, stage table (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file; `tmc_pkg.sv` holds `STUBS_PER_STATION` and the latency |
| `model/` | bit-exact C++ model, vector generator (`make vectors`) and its self-test (`make model-check`) |
| `tb/` | self-checking top-level testbench and the simulation models of the SRAM and clock gate |
| `tests/cases/` | generated test vectors (with their generator in `model/`) |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | layout settings and Tcl hooks: floorplan, pins, power grid, scan, clock tree, views |
| `tools/` | the tool layer: make include, synthesis script, routed repair, equivalence job, tool versions |
| `scripts/` | the project's own checks and pictures: targets, SLVT share, flat timing, IR sum |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, sign-off figures and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Verilator, g++
and make. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/README.rst`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants, the tile's layout through global placement, its equivalence with the RTL, early sign-off of both levels and the target check |
| `tb/run_bench.sh` | the twelve testbench runs (seventeen tests) on the RTL |
| `make reset-assert` | the check that every reset synchronizer feeds two plain flops before any logic |
| `make scan-shift-tile`, `make scan-shift-top` | the scan shift flush through every chain of a placed level |
| `make reset-x` | the four-state reset check of the top and the tile |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make views` | both levels to GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make grt-top` | the top through its global route after the clock tree; stops if that route ends with more overflow than `signoff/pending` lists as the top's open miss (`ALLOW_OVERFLOW=1` routes on, for diagnosis) |
| `make handoff` | the hand-off folder of both levels with its manifest (after `make views`) |
| `make stage-table`, `make clock-report` | the stage table in `doc/` and the clock insertion report from the final databases |
| `make flat-timing` | both levels' final netlists timed flat, each tile copy with its own parasitics, in both modes at SS and FF |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off and the project's own checks (scan shift, reset from X, reset assertion, flat timing, IR sum, SLVT share, target checks) |
| `make ir-sum` | the two levels' sign-off IR drops added for each rail (after `make signoff`) |
| `make vt-share` | each level's SLVT share of its final cells against the specification's 32% |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
`build/` is made by the first run; keep it off the repository (a link to a
cache folder serves).
