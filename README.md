# Fruiteater-TMC

Fruiteater-TMC is the track-to-muon correlator of a level-1 muon trigger
ASIC, in ASAP7 at 1.042 GHz. Twelve lane tiles (`tmc_tile`) each take one
30-degree lane of tracks, propagate every track to four muon stations, score
it against the stubs held for the lane, resolve shared stubs and compute an
isolation sum. The top (`tmc_top`) holds the tiles, one 256 x 128 window
SRAM per lane, the stub distribution, the cancellation of duplicates between
neighbouring lanes, the register port and the 64-bit muon stream, which
carries the first 24 muons of every 26-cycle crossing at a fixed latency.

![Top, routed](doc/images/tmc_top.png)

The picture is the routed top (520.56 x 326.16 um, run top-4), drawn by
`scripts/layout_picture.sh` from its final DEF. The tiles stand in three
rows, the middle row mirrored north to south, with the PLL keep-out at the
southwest corner; the vertical wires over the tiles are the top's M7, and
the lighter bands across them the tiles' M6 corridors.

![Lane tile, routed](doc/images/tmc_tile.png)

The routed lane tile (85.70 x 92.38 um, run tile-3), drawn the same way.

## Status

The figures below come from the runs named beside them; the run table in
`runs/` gives each run's commit. The RTL is frozen at commit `bd3eead`
(latency 43, specification section 10). The tile's layout is run tile-3
(commit `2c25869`) and the top's run top-4 (commit `f9bf438`), on which the
top's sign-off and flat timing were run; the newest figures are those of
commit `f9bf438`.

The lane tile is signed off: a full sign-off run on its routed layout gives
SIGNOFF PASS (run record "Lane tile sign-off", run tile-3). The top is
routed to GDS with no router violations and has its hand-off views, and a
full sign-off run has been made on it in both modes (run record "Top
sign-off"). That run gives SIGNOFF FAIL: 26 checks pass, DRC, LVS, routing
and IR drop among them, the clock check fails, and slack and electrical
stay open under their pending rows. The design is therefore **not signed
off**.

Closed: the specification and interface (`doc/`), the bit-exact model and
its vectors, the full RTL of both levels at `STUBS_PER_STATION` = 3, the
self-checking testbench (12 runs, bit-exact, latency 43 on every crossing),
coverage in CI, the constraints of both levels and modes, both levels to
GDS and hand-off views, the lane tile's sign-off, the scan shift through
every chain, the four-state reset check, the flat timing and IR-sum
scripts, the target and SLVT checks, and RTL freeze.

Open (each stands in `signoff/pending` with its figure):
- Top setup at the slow corner misses by 8.2 ps on three stub ends of the
  south channel's broadcast stage, 440 um from the tiles it drives (the
  flat timing of the same layout reads +0.4 ps).
- 150 pins of long repair-buffered nets at the top exceed the 320 ps slew
  limit at the slow corner (worst 533 ps), where the channels are full.
- 56 of 4,487 register clock pins at the top exceed the 60 ps clock slew
  at the typical corner (worst 260.9 ps), on a branch that the routed
  repair added to delay late registers' clocks.

Also open: the five cases of a second review of the plan (table reads
while running, stub identifiers kept until their cancels, reset assertion,
start and stop in mid-crossing, parameters after a reset of one domain)
have no directed tests yet.

## Targets and results

Each measured figure names its run (records in `runs/`). SS is the slow
corner (0.63 V, 100 C), with 5% derates and 30 ps setup and 10 ps hold
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.042 GHz (0.9596 ns) | tile met (sign-off); top met at SS after the routed repair, see hold | tile-3, top-4 |
| Setup at SS | slack at least 0 | tile +19.0 ps (sign-off); top -8.2 ps on 3 ends (sign-off); flat timing +0.4 ps | tile sign-off, top sign-off |
| Hold at SS and FF | slack at least 0 | tile +12.5 ps at FF (sign-off); top met at every corner (sign-off); flat timing +11.9 ps at SS, +9.7 ps at FF | tile sign-off, top sign-off |
| Flat timing across the hierarchy | every mode at SS and FF | met in both modes at SS and FF: func setup +0.4 ps, hold +11.9 ps (SS) and +9.7 ps (FF) | `make flat-timing`, top-4 |
| Latency | at most 52 cycles, equal on every crossing | 43 cycles, spread 0 | bench `workload` |
| Throughput | 288 tracks per crossing | 288 | bench `workload` |
| Muons bit-exact against the model | all runs | 12 of 12 runs | `tb/run_bench.sh` |
| Tile size (estimate) | 24,000 cells | 22,420 cells at `STUBS_PER_STATION` = 3 | trial synthesis, tile-3 |
| Top's own size (estimate) | 16,000 cells | 23,397 cells (12 pair units about 11,100) | top sign-off, size |
| SLVT share | at most 32% at each level | tile 6.3%, top 12.1% | `scripts/vt_share.py`, tile-3, top-4 |
| Tile utilization | 60% | 60.0% synthesized cells (63.0% placed) | `scripts/check_targets.sh`, tile-3 |
| Channels between tiles | at most 12 um | 11.928 um widest | top-4 |
| Outline | 1.6:1, 70 x 70 um keep-out at the southwest | 520.560 x 326.160 um (1.596:1), keep-out empty and blocked on M1 to M7 | top-4 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.21%, VSS 0.24%; top VDD 1.11%, VSS 1.19%; sum VDD 1.32%, VSS 1.43% | tile sign-off, top sign-off, `scripts/ir_sum.py` |
| Input and output budgets | 430, 400, 4500 ps in; 500, 4500 ps out | in the constraints; sign-off's sdc check passes | tile and top sign-off |
| Mutants | 26 of 30, 14 of 20 | tile 86.7% and 85.0%; top 96.7% and 95.0% | sign-off, mutants |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.9% and 98.9% | sign-off, coverage |
| Scan chains flushed | every chain | tile 2 of 2, top's own 2 of 2, 24 tile chains wired to the top's ports | run record "Scan shift and reset simulations" |
| Control outputs after reset | none unknown | none unknown, top and tile | run record "Scan shift and reset simulations" |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS; top SIGNOFF FAIL (clock slew; setup and slew open) | tile sign-off, top sign-off |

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
| `tb/run_bench.sh` | the twelve testbench runs on the RTL |
| `make scan-shift-tile`, `make scan-shift-top` | the scan shift flush through every chain of a placed level |
| `make reset-x` | the four-state reset check of the top and the tile |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make views` | both levels to GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make flat-timing` | both levels' final netlists timed flat, each tile copy with its own parasitics, in both modes at SS and FF |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off |
| `make ir-sum` | the two levels' sign-off IR drops added for each rail (after `make signoff`) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
`build/` is made by the first run; keep it off the repository (a link to a
cache folder serves).
