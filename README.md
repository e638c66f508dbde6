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

The picture is the routed top (520.56 x 326.16 um, run top-8), drawn by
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
DR-18), because the top's channels could not route the pair units. The
tile's layout is run tile-5 (commit `7661923`, rebuilt unchanged at
`0dce0fe`), the top's run top-8 (commit `0dce0fe`, run record "Top, the
southern feeds and the duplicate exchange of lanes 3 and 4"). Both were
built from an empty folder in a clean checkout of commit `75fbdb9`; the
later commits up to `0dce0fe` change only the top's final stage, which ran
again in the same build, and the sign-off runs below read that build.

Both levels pass the machine's sign-off on this build, with its release
bars (`signoff run --release` at commit `0dce0fe`, 2026-12-21, lock and
record included): SIGNOFF PASS for `tmc_tile` (28 checks) and for
`tmc_top` (30 checks), in both modes, with setup at SS +5.3 ps and
+28.7 ps and hold at FF +12.9 ps and +4.4 ps. The
flat timing of the whole block meets every mode and corner (func SS setup
+13.6 ps, FF hold +13.3 ps), and the project's own checks pass (scan shift
through every chain, reset from X, reset assertion, IR sum, the top's
target check; the tile's target check lists its utilization open). The
design is nevertheless **not signed off**: `make signoff` from an empty
build folder stops by design where the top's global route after the clock
tree ends with overflow, and it ends with 5 tracks (one on each of five
gcell edges; 35 on run top-6). The layout above was routed on with the
diagnostic setting `ALLOW_OVERFLOW=1`, and the detailed router closed it
with no violation.

## Release 1.0

Release 1.0 is commit `4c4d235`: the layouts of runs tile-5 and top-6
(unchanged in every design, constraint, flow and tool file since commit
`825355d`; the top's layout of run top-8, above, came after it and is not
released). It is released under the hand-off issue's rule for targets
still missed after three attempts, and it is **not a signed-off release**:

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

Closed: the specification and interface (`doc/`), the bit-exact model and
its vectors, the full RTL of both levels at `STUBS_PER_STATION` = 3, the
self-checking testbench (12 runs of 16 tests, bit-exact, latency 43 on
every crossing), coverage and mutants in CI, the constraints of both levels
and modes, both levels to GDS and hand-off views (`make handoff`), the
stage table (`make stage-table`), flat timing met in every mode and
corner (the check fails on a miss since commit `d3ce1ca`; before, it only
printed it), the scan shift through every chain, the four-state reset
check, the reset assertion check, the IR sum, and the SLVT share. For run
top-8 also: the track budget at placement (no cut over 78% of its usable
tracks, against the 90% asked for), the routed repair as a touch-up (0.6%
of the top's cells), and the clock slew at the tiles' and SRAMs' clock
pins.

Open:
- The top's global route after the clock tree ends with 5 tracks of
  overflow (run top-8; 35 on run top-6), so `make signoff` stops at
  `grt-top`. Each of the five is one track over the router's margin on one
  gcell edge, with raw tracks free: three at the strip's south edge, where
  both southern broadcast stages' feeds turn down, one in the north channel
  at x = 416 um and one in the north band at x = 81.5 um. The southern
  feeds were taken off the north channel's east end, the exchange of lanes
  3 and 4 out of the south channel's cut beside tiles 4 and 5, and the muon
  collection out of the north channel; 36 trials of this floorplan (run
  record "Top, the southern feeds and the duplicate exchange of lanes 3
  and 4") gave 1 to 27,309 tracks, the last few moving with every change,
  and the one with 1 track cost about 2,900 more hold buffers on the SRAMs'
  write data and was not kept. The overflow is no check of the sign-off
  command, so `signoff/pending` holds no row for it.
- Tile utilization is 61.2% of the core frozen at RTL freeze, against 60%
  within one point (design review DR-21). Three attempts were built: high
  effort synthesis (60.7%, but the tile missed setup by 13.5 ps); the area
  goal (61.0%; the tile signed off, run tile-6, but the top built on it
  missed flat timing by 23.2 ps, run top-7); and the area goal with the
  top's routed repair keeping 25 ps more on paths into the tiles (flat
  setup +4.4 ps, but two ends 3.0 ps short of hold at FF and the limits
  not checked). None was kept; with run top-8's routed repair margins the
  area-goal tile has not been tried again.
- The tile's timing view reads about 25 to 30 ps kinder than flat timing
  on paths into the tile, and the port budgets, which count from the mean
  clock arrival, read about 30 ps apart too (the mean lies among the
  tiles' registers in flat timing). Run top-8 meets flat timing through
  margins, not by making the views agree: its routed repair keeps 35 ps
  more setup on paths into the tiles and the port registers, and its final
  hold touch-up 40 ps on output ports.
- The requirements place duplicate cancellation at the top; its comparison
  now stands in the tiles (DR-18, DR-22).
- The lane and stub port registers take about 2,550 hold cells at FF on
  run top-8 (2,177 and 375): the tree clocks them after the top's mean
  arrival there, the reference of their input budgets, on a wire-dominated
  branch to the north edge (in flat timing the mean moves about 33 ps
  later, among the tiles' registers). The clock tree is the stock one; no
  own trunk was built.

## Targets and results

Each measured figure names its run (records in `runs/`). SS is the slow
corner (0.63 V, 100 C), with 5% derates and 30 ps setup and 10 ps hold
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.042 GHz (0.9596 ns) | met at both levels and flat | tile-5, top-8 sign-off |
| Setup at SS | slack at least 0 | tile +5.3 ps; top +28.7 ps; flat +13.6 ps | tile-5, top-8 sign-off; `make flat-timing` |
| Hold at SS and FF | slack at least 0 | tile +12.9 ps; top +4.4 ps; flat +13.3 ps (FF) | tile-5, top-8 sign-off; `make flat-timing` |
| Flat timing across the hierarchy | every mode at SS and FF | met in both modes at SS and FF; 108 nets without load or driver unannotated | `make flat-timing`, top-8 |
| Global route after the tree | no overflow (flow gate) | 5 tracks, one on each of five gcell edges; detailed route 0 violations (miss; 61 trials in three run records) | `make grt-top`, top-8 |
| Routed repair | a touch-up, under 1% of the top's cells (aim) | 0.6% (61 cells added, 136 resized of 32,465) | top-8 |
| Latency | at most 52 cycles, equal on every crossing | 43 cycles, spread 0 | bench `workload` |
| Throughput | 288 tracks per crossing | 288 | bench `workload` |
| Muons bit-exact against the model | all runs | 12 of 12 runs (16 tests) | `tb/run_bench.sh`, sign-off bench |
| Tile size (estimate) | 24,000 cells | 23,121 cells at `STUBS_PER_STATION` = 3 | tile-5 synthesis |
| Top's own size (estimate) | 16,000 cells | 12,469 cells | top-8 sign-off, size |
| SLVT share | at most 32% at each level | tile 9.0%, top 11.0% | `scripts/vt_share.py`, tile-5, top-8 |
| Tile utilization | 60% | 61.2% of the frozen core (miss, DR-21; three attempts, run record "Top, global route overflow at the channel's east end") | `scripts/check_targets.sh`, tile-5 |
| Channels between tiles | at most 12 um | 11.928 um widest | top-8 |
| Outline | 1.6:1, 70 x 70 um keep-out at the southwest | 520.560 x 326.160 um (1.596:1), keep-out empty and blocked on M1 to M7 | top-8 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.26%, VSS 0.25%; top VDD 0.97%, VSS 0.90%; sum VDD 1.23%, VSS 1.15% | tile-5, top-8 sign-off, `make ir-sum` |
| Power | (reported) | tile 3.75 mW; top 123.9 mW, tiles and 3 mW per SRAM included | tile-5, top-8 sign-off |
| Input and output budgets | 430, 400, 4500 ps in; 500, 4500 ps out | in the constraints; sign-off's sdc check passes | tile-5, top-8 sign-off |
| Mutants | 26 of 30, 14 of 20 | tile 90.0% and 85.0%; top 96.7% and 95.0% | tile-5, top-8 sign-off |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.9% and 98.9% | tile-5, top-8 sign-off |
| Scan chains flushed | every chain | tile 2 of 2, top's own 2 of 2, 24 tile chains wired to the top's ports | `make scan-shift-tile scan-shift-top`, top-8 |
| Control outputs after reset | none unknown | none unknown, top and tile | `make reset-x`, top-8 |
| Reset assertion on clock edges | every asynchronous flop feeds two plain flops | 4 asynchronous flops, 0 violations | `make reset-assert` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, with the release bars (28 and 30 checks); `make signoff` stops at the top's global route (5 tracks of overflow) | tile-5, top-8 sign-off at `0dce0fe` |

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
