# Fruiteater-TMC

Fruiteater-TMC is the track-to-muon correlator of a level-1 muon trigger
ASIC, in ASAP7 at 1.042 GHz. Twelve lane tiles (`tmc_tile`) each take one
30-degree lane of tracks, propagate every track to four muon stations, score
it against the stubs held for the lane, resolve shared stubs and compute an
isolation sum. The top (`tmc_top`) holds the tiles, one 256 x 128 window
SRAM per lane, the stub distribution, the cancellation of duplicates between
neighbouring lanes, the register port and the 64-bit muon stream, which
carries the first 24 muons of every 26-cycle crossing at a fixed latency.

![Lane tile, routed](doc/images/tmc_tile.png)

The picture is the routed lane tile (85.70 x 92.38 um), drawn by
`scripts/layout_picture.sh` from the tile's final DEF.

## Status

The lane tile is signed off: a full sign-off run on its routed layout gives
SIGNOFF PASS (run record "Lane tile sign-off"). The top, and so the design, is
**not signed off**. Every figure below names the run that made it; the run
table in `runs/` gives each run's commit. All runs are of the RTL of commit
`a169342` (latency 43); the newest is top-3, at commit `83db2c8`.

Closed: the specification and interface (`doc/`), the bit-exact model and
its vectors, the full RTL of both levels at `STUBS_PER_STATION` = 3, the
self-checking testbench (12 runs, bit-exact, latency 43 on every crossing),
the sign-off mutant bars, the constraints of both levels and modes, the
lane tile to GDS and hand-off views with its sign-off, the scan shift
through every chain, and the four-state reset check.

Open:
- The top does not route: its two row channels carry up to 669 and 684
  nets against about 544 usable tracks (design review DR-3, integration
  notes section 3.3). Its layout stops after the clock tree, so it has no
  GDS, no hand-off views and no full sign-off run.
- The top's own clock tree has about 250 ps of skew at its registers, above
  the sign-off bound at port registers.
- Not yet run: flat timing across the hierarchy, the top's IR drop and the
  sum of the two levels' drops.
- RTL freeze is not declared.

## Targets and results

Each measured figure names its run (records in `runs/`). SS is the slow
corner (0.63 V, 100 C), with 5% derates and 30 ps setup and 10 ps hold
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.042 GHz (0.9596 ns) | tile routed and met; top met after its clock tree, not routed | tile-2, top-3 |
| Setup at SS | slack at least 0 | tile +14.9 ps (sign-off); top +22.3 ps after the tree (estimated wires), -221.6 ps before it | tile sign-off, top-3 |
| Hold at SS and FF | slack at least 0 | tile +12.0 ps at FF (sign-off); top +15.0 ps after repair | tile sign-off, top-3 |
| Latency | at most 52 cycles, equal on every crossing | 43 cycles, spread 0 | bench `workload` |
| Throughput | 288 tracks per crossing | 288 | bench `workload` |
| Muons bit-exact against the model | all runs | 12 of 12 runs | `tb/run_bench.sh` |
| Tile size (estimate) | 24,000 cells | 22,420 cells at `STUBS_PER_STATION` = 3 | trial synthesis, tile-2 |
| Top's own size (estimate) | 16,000 cells | 23,809 cells (12 pair units about 11,100) | trial synthesis, top-3 |
| SLVT share | at most 32% at each level | tile 6.3%, top 12.6% | `scripts/vt_share.py` |
| Tile utilization | 60% | 60.0% synthesized cells (63.0% placed) | `scripts/check_targets.sh` |
| Channels between tiles | at most 12 um | 11.928 um widest | top-3 |
| Outline | 1.6:1, 70 x 70 um keep-out at the southwest | 520.560 x 326.160 um (1.596:1), keep-out empty and blocked on M1 to M7 | top-3 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.26%; top not run | tile sign-off |
| Input and output budgets | 430, 400, 4500 ps in; 500, 4500 ps out | in the constraints; sign-off's sdc check passes | early runs |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, mutants |
| Coverage | 90% of lines and branches | 99.9% and 98.9% at the top, 100% and 100% in the tile | sign-off, coverage |
| Scan chains flushed | every chain | tile 2 of 2, top's own 2 of 2, 24 tile chains wired to the top's ports | run record "Scan shift and reset simulations" |
| Control outputs after reset | none unknown | none unknown, top and tile | run record "Scan shift and reset simulations" |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS; top not run | tile sign-off |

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
| `tools/` | the tool layer: make include, synthesis script, equivalence job, tool versions |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and run records |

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
| `make views` | both levels to GDS, LEF, Liberty, netlist and SPEF |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
`build/` is made by the first run; keep it off the repository (a link to a
cache folder serves).
