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

The picture is the routed top (520.56 x 326.16 um, run top-9), drawn by
`scripts/layout_picture.sh` from its final DEF. The tiles stand in three
rows, the middle row mirrored north to south, with the PLL keep-out at the
southwest corner; the vertical wires over the tiles are the top's M7 (among
them the stub feeds that drop over tiles 4 and 5 on the east side), and
the lighter bands across them the tiles' M6 corridors. The grey box in the
gap between tiles 8 and 7 is the muon collection.

![Lane tile, routed](doc/images/tmc_tile.png)

The routed lane tile (85.70 x 92.38 um, run tile-5), drawn the same way.

## Status

The figures below come from the runs named beside them; the run table in
`runs/` gives each run's commit. The RTL was frozen at commit `bd3eead`
(latency 43, specification section 10) and changed twice since: two plain
flops after each reset synchronizer (commit `bb537f7`, design review row
DR-15), and the duplicate check of each lane pair moved from a unit of the
top into the tile of the pair's lane (k + 1) mod 12 (commit `5c0e12e`,
DR-18), because the top's channels could not route the pair units.

The top's core clock tree is now the block's own (specification section
8, run record "Top, a clock tree of its own"): a root beside `clk`, a
trunk to the column between tiles 8 and 7, spines along the channels, a
driver beside each tile's clock pin, and 17 taps whose leaf trees the tree
builder makes, balanced by delay cells so that the tiles' registers meet
the top's mean arrival at both corners (+11 ps at SS, +1 ps at FF, where
the stock tree left them +32 ps and +23 ps late) and the lane and stub
port registers lead it. The layouts are run tile-5 (rebuilt unchanged) and
run top-9, both built from an empty folder in a clean checkout of commit
`7d9f9d6`, the top's final stage again at `73ebbd7`, which changed only
the final hold touch-up.

`make signoff` from the empty build folder (commit `7d9f9d6`) stopped, as
it must, where the top's global route after the clock tree ended with
overflow (6 tracks). Every stage after it, and the top again from its
floorplan at commit `e6b948a` (its clock settings changed), was built in
the same folder with the diagnostic setting `ALLOW_OVERFLOW=1`, where the
global route after the tree ends with 3 tracks (one on each of three
gcell edges) and detailed routing with no violation. On that build,
`make signoff ALLOW_OVERFLOW=1 SIGNOFF_ARGS=--record` at commit `3ec8032`
(2026-12-21) gave SIGNOFF PASS for `tmc_tile` (27 checks) and SIGNOFF FAIL for
`tmc_top` on its check of levels alone (28 checks passed): that run
judged the two levels side by side, and the top's check found no run of
the tile's own on its GDS while the tile's was still going; run again
alone once the tile's had ended, the check passed (`--only levels`), and
`make signoff` now judges the tile first. Setup at SS is +5.3 ps and
+13.1 ps, hold at FF +12.9 ps and +3.2 ps. The project checks of that run
passed: scan shift through every chain, reset from X, reset assertion,
flat timing of both levels in every mode and corner (func SS setup
+24.1 ps, FF hold +9.3 ps), the IR sum (VDD 1.19%, VSS 1.13%) and both
target checks, with the tile's utilization listed open.
The design is nevertheless **not signed off**: the global route gate
stops `make signoff` from an empty folder, and the tile's utilization is
61.2%; both stand in `signoff/pending` as the project's rows.

## Release 1.1

Release 1.1 is made from the layouts of run tile-5 and run top-9 in the
build described above (top at commit `3ec8032`; the later commits change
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
self-checking testbench (12 runs of 16 tests, bit-exact, latency 43 on
every crossing), coverage and mutants in CI, the constraints of both levels
and modes, both levels to GDS and hand-off views (`make handoff`), the
stage table (`make stage-table`), flat timing met in every mode and
corner, the scan shift through every chain, the four-state reset check,
the reset assertion check, the IR sum, the SLVT share, the top's own
clock tree with its balance at both corners (`make clock-report`), and
the routed repair as a touch-up.

Open (each project miss also stands in `signoff/pending`):
- The top's global route after the clock tree ends with 3 tracks of
  overflow, one on each of three gcell edges (run top-9; 5 on run top-8,
  35 on run top-6), so `make signoff` stops at `grt-top`: two in the north
  channel at x = 416 um and one in the north band at x = 281 um. The
  designed tree was the third well-founded attempt, after the floorplan
  trials of runs top-7 and top-8; its trials gave 2 to 8 tracks, each
  change moving the last few, and the router's 60 rounds in place of 30
  gave the same.
- Tile utilization is 61.2% of the core frozen at RTL freeze, against 60%
  within one point (design review DR-21). The area-goal tile (61.0%,
  signed off as run tile-6) was judged again under run top-9's tree: the
  top's global route after the tree then ended with 84 to 105 tracks
  (trial k2), against 2 to 8 on the balanced tile, and it was not taken.
- The lane and stub port registers still take 2,140 and 294 hold cells
  after the tree (2,176 and 361 on run top-8), and their 1,141 input
  buffers are sized for hold. Their clock paths share only the root with
  the budgets' reference register, and the derates on the unshared path
  take about 40 ps at FF. A lead of their taps before the mean halved the
  lane port hold cells, but the routed taps came out about 40 ps earlier
  against the mean than the balance estimated on placed wires, and
  sign-off then read them up to 58 ps from the mean, where it allows 48;
  the taps are now aimed at the mean.
- The repair after the tree, the routed repair and the views read the
  constraints before the wires, so their budgets' reference register is
  picked on a clock without wire delay (on the build of commit `7d9f9d6`
  the final views read setup -36.4 ps and hold -29.9 ps at SS on port
  paths that sign-off met).
  The final hold touch-up and flat timing read them again after the wires.
  The routed repair still keeps 35 ps more setup on paths into the tiles
  and the port registers, a margin that came from run top-8's views; with
  the tiles at the mean flat timing and sign-off now agree within about
  10 ps, but the margin was not taken back.
- `runs/signoff.csv` holds the top's power as the `make signoff` run took
  it, 79.5 mW, before the tile's own run had given each tile's power; the
  release run reads 124.5 mW and fails its record check on that figure
  alone. The record was not written again.
- The strip's 53 clock gates each drive a leaf tree of their own, not
  balanced against each other (669 to 744 ps at SS, most of the top's
  74.8 ps of skew).
- The requirements place duplicate cancellation at the top; its comparison
  now stands in the tiles (DR-18, DR-22).

## Targets and results

Each measured figure names its run (records in `runs/`). SS is the slow
corner (0.63 V, 100 C), with 5% derates and 30 ps setup and 10 ps hold
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.042 GHz (0.9596 ns) | met at both levels and flat | tile-5, top-9 sign-off |
| Setup at SS | slack at least 0 | tile +5.3 ps; top +13.1 ps; flat +24.1 ps | tile-5, top-9 sign-off; `make flat-timing` |
| Hold at SS and FF | slack at least 0 | tile +12.9 ps; top +3.2 ps; flat +9.3 ps (FF) | tile-5, top-9 sign-off; `make flat-timing` |
| Flat timing across the hierarchy | every mode at SS and FF | met in both modes at SS and FF; 108 nets without load or driver unannotated | `make flat-timing`, top-9 |
| Global route after the tree | no overflow (flow gate) | 3 tracks, one on each of three gcell edges; detailed route 0 violations (miss; 74 trials in four run records, the last with the top's own clock tree) | `make grt-top`, top-9 |
| Routed repair | a touch-up, under 1% of the top's cells (aim) | 0.6% on run top-8; not counted again on run top-9, whose final hold touch-up added 700 delay cells (2.1%) | top-8, top-9 |
| Latency | at most 52 cycles, equal on every crossing | 43 cycles, spread 0 | bench `workload` |
| Throughput | 288 tracks per crossing | 288 | bench `workload` |
| Muons bit-exact against the model | all runs | 12 of 12 runs (16 tests) | `tb/run_bench.sh`, sign-off bench |
| Tile size (estimate) | 24,000 cells | 23,121 cells at `STUBS_PER_STATION` = 3 | tile-5 synthesis |
| Top's own size (estimate) | 16,000 cells | 12,469 cells | top-9 sign-off, size |
| SLVT share | at most 32% at each level | tile 9.0%, top 14.3% | `scripts/vt_share.py`, tile-5, top-9 |
| Tile utilization | 60% | 61.2% of the frozen core (miss, DR-21; three attempts, run record "Top, global route overflow at the channel's east end") | `scripts/check_targets.sh`, tile-5 |
| Channels between tiles | at most 12 um | 11.928 um widest | top-9 |
| Outline | 1.6:1, 70 x 70 um keep-out at the southwest | 520.560 x 326.160 um (1.596:1), keep-out empty and blocked on M1 to M7 | top-9 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.26%, VSS 0.25%; top VDD 0.94%, VSS 0.88%; sum VDD 1.19%, VSS 1.13% | tile-5, top-9 sign-off, `make ir-sum` |
| Power | (reported) | tile 3.75 mW; top 124.5 mW, tiles and 3 mW per SRAM included (79.5 mW in the `make signoff` run, taken before the tile's own run had ended) | tile-5, top-9 sign-off with the release bars |
| Input and output budgets | 430, 400, 4500 ps in; 500, 4500 ps out | in the constraints; sign-off's sdc check passes | tile-5, top-9 sign-off |
| Mutants | 26 of 30, 14 of 20 | tile 90.0% and 85.0%; top 96.7% and 95.0% | tile-5, top-9 sign-off |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.9% and 98.9% | tile-5, top-9 sign-off |
| Scan chains flushed | every chain | tile 2 of 2, top's own 2 of 2, 24 tile chains wired to the top's ports | `make scan-shift-tile scan-shift-top`, top-9 |
| Control outputs after reset | none unknown | none unknown, top and tile | `make reset-x`, top-9 |
| Reset assertion on clock edges | every asynchronous flop feeds two plain flops | 4 asynchronous flops, 0 violations | `make reset-assert` |
| Sign-off | SIGNOFF PASS at every level | with the release bars: tile SIGNOFF PASS (28 checks), top SIGNOFF FAIL on its record check alone (29 checks passed): the power figure recorded by the `make signoff` run, 79.5 mW, was taken while the tile's own run, which gives each tile's power, had not yet ended, and this run reads 124.5 mW; the record was not written again (open); in `make signoff` the top's check of levels failed alone, the levels having been judged side by side; `make signoff` stops at the top's global route (3 tracks of overflow) | tile-5, top-9 sign-off at `3ec8032` |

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
| `tb/run_bench.sh` | the twelve testbench runs (sixteen tests) on the RTL |
| `make reset-assert` | the check that every reset synchronizer feeds two plain flops before any logic |
| `make scan-shift-tile`, `make scan-shift-top` | the scan shift flush through every chain of a placed level |
| `make reset-x` | the four-state reset check of the top and the tile |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make views` | both levels to GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make grt-top` | the top through its global route after the clock tree; stops if that route ends with overflow (`ALLOW_OVERFLOW=1` routes on, for diagnosis) |
| `make handoff` | the hand-off folder of both levels with its manifest (after `make views`) |
| `make stage-table`, `make clock-report` | the stage table in `doc/` and the clock insertion report from the final databases |
| `make flat-timing` | both levels' final netlists timed flat, each tile copy with its own parasitics, in both modes at SS and FF |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off and the project's own checks (scan shift, reset from X, reset assertion, flat timing, IR sum, target checks); it stops at the top's global route while that ends with overflow |
| `make ir-sum` | the two levels' sign-off IR drops added for each rail (after `make signoff`) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
`build/` is made by the first run; keep it off the repository (a link to a
cache folder serves).
