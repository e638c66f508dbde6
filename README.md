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

The picture is the routed top (520.56 x 326.16 um, run top-5), drawn by
`scripts/layout_picture.sh` from its final DEF. The tiles stand in three
rows, the middle row mirrored north to south, with the PLL keep-out at the
southwest corner; the vertical wires over the tiles are the top's M7, and
the lighter bands across them the tiles' M6 corridors.

![Lane tile, routed](doc/images/tmc_tile.png)

The routed lane tile (85.70 x 92.38 um, run tile-3), drawn the same way.

## Status

The figures below come from the runs named beside them; the run table in
`runs/` gives each run's commit. The RTL was frozen at commit `bd3eead`
(latency 43, specification section 10) and changed once since, in the top
only, for a review case (reset stages, commit `bb537f7`). The tile's
layout is run tile-3, rebuilt and signed off again at commit `b0b6765`.
The top's layout is run top-5, built at commits `b9457dc` to `6a535ed`,
on which the top's sign-off and flat timing were run; the newest figures
are those of commit `6a535ed`.

The lane tile is signed off: a full sign-off run on its routed layout gives
SIGNOFF PASS (run record "Lane tile sign-off"). The top is routed to GDS
and has its hand-off views, and a full sign-off run has been made on it in
both modes (run record "Top sign-off", section on run top-5). That run gives
SIGNOFF FAIL: 23 checks pass (equivalence, gate-level simulation,
crossings, power, IR drop and the timing corners among them), routing, DRC
and LVS fail at the router's seven shorts, the record check failed against
run top-4's figures (since refreshed), and slack, slew and clock slew stay
open. The design is therefore **not signed off**. Run top-5 is
worse than run top-4, the last layout of the RTL before the reset stages:
its global route after the clock tree overflowed by 28,566 tracks against
12,657, so most of the routed repair's changes did not route and setup
stayed 117 ps short, and the router left seven shorts at the strip's west
edge. Run top-4's layout, which sign-off found 8.2 ps short of setup with
no router fault, cannot be rebuilt from this RTL.

Closed: the specification and interface (`doc/`), the bit-exact model and
its vectors, the full RTL of both levels at `STUBS_PER_STATION` = 3, the
self-checking testbench (12 runs of 15 tests, bit-exact, latency 43 on
every crossing), coverage in CI, the constraints of both levels and modes,
both levels to GDS and hand-off views, the lane tile's sign-off, the scan
shift through every chain, the four-state reset check, the reset assertion
check, the flat timing and IR-sum scripts, the target and SLVT checks, and
RTL freeze.

Open (each stands in `signoff/pending` with its figure, run top-5):
- Top setup at the slow corner misses by 117.4 ps on 193 ends (tile 5's
  duplicate bus to the pair unit of lanes 4 and 5), the muon output by
  156.8 ps, and fast-corner hold by 2.0 ps on two stub port registers.
- 137 pins of long repair-buffered nets exceed the 320 ps slew limit at
  the slow corner (worst 473.5 ps) and one output exceeds its capacitance
  limit.
- 15 of 4,491 register clock pins exceed the 60 ps clock slew at the
  typical corner (worst 66.2 ps, down from 260.9 ps in run top-4 since the
  SRAM clock pins got buffers of their own).
- The router left 7 shorts and 8 end-of-line faults at the strip's west
  edge, which fail routing and LVS, and DRC finds 2 M4 spacing faults
  there.
- Sign-off's mutation run leaves one survivor: an inverted table-read
  decode in tile 4, which is not the read lane, so that tile's extra
  SRAM reads while stopped reach no port. The other survivor, a stuck
  steal term of slot 7 for track 22 in tile 6, is caught since the new
  `slot_sweep` test has every slot of every lane owned by a sent muon of
  an early and of a late track (CI at commit `05e416e`: mutants 100% and
  95.0%).
- Next: spread the strip's small cells at its west edge, find why the
  channels fill after the clock tree (global route 28,566 tracks of
  overflow against 12,657 in run top-4, and 39,315 with run top-4's
  regions on this netlist), and judge each layout at that global route
  before detailed routing.

The five cases of a second review of the plan are closed (design review
rows DR-13 to DR-17, run record "Second review cases"): four were already
handled by the design and now have directed runs (`table_busy`,
`run_control`, the extended `reset_core` and `reset_cfg`, and the existing
duplicate runs), each seen to fail on a mutant with the fault; the reset
case was fixed in the RTL (two plain flops after each reset synchronizer,
commit `bb537f7`, top only) and is held by `make reset-assert`.

## Targets and results

Each measured figure names its run (records in `runs/`). SS is the slow
corner (0.63 V, 100 C), with 5% derates and 30 ps setup and 10 ps hold
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.042 GHz (0.9596 ns) | tile met (sign-off); top misses at SS, see setup | tile-3, top-5 |
| Setup at SS | slack at least 0 | tile +19.0 ps (sign-off); top -117.4 ps on 193 ends, output -156.8 ps (sign-off); flat timing -197.0 ps | tile sign-off, top sign-off (top-5) |
| Hold at SS and FF | slack at least 0 | tile +12.5 ps at FF (sign-off); top met at SS, -2.0 ps at FF on 2 stub port registers (sign-off); flat timing +26.1 ps at SS, -25.6 ps at FF | tile sign-off, top sign-off (top-5) |
| Flat timing across the hierarchy | every mode at SS and FF | func SS setup -197.0 ps (386 ends), func and shift FF hold -25.6 ps (483 ends), shift SS met; 217 nets unannotated at the router's faults | `make flat-timing`, top-5 |
| Latency | at most 52 cycles, equal on every crossing | 43 cycles, spread 0 | bench `workload` |
| Throughput | 288 tracks per crossing | 288 | bench `workload` |
| Muons bit-exact against the model | all runs | 12 of 12 runs (15 tests) | `tb/run_bench.sh` |
| Tile size (estimate) | 24,000 cells | 22,420 cells at `STUBS_PER_STATION` = 3 | trial synthesis, tile-3 |
| Top's own size (estimate) | 16,000 cells | 23,369 cells (12 pair units about 11,100) | top sign-off (top-5), size |
| SLVT share | at most 32% at each level | tile 6.3%, top 15.2% | `scripts/vt_share.py`, tile-3, top-5 |
| Tile utilization | 60% | 60.0% synthesized cells (63.0% placed) | `scripts/check_targets.sh`, tile-3 |
| Channels between tiles | at most 12 um | 11.928 um widest | top-5 |
| Outline | 1.6:1, 70 x 70 um keep-out at the southwest | 520.560 x 326.160 um (1.596:1), keep-out empty and blocked on M1 to M7 | top-5 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile VDD 0.22%, VSS 0.24%; top VDD 1.01%, VSS 0.97%; sum VDD 1.23%, VSS 1.21% | tile sign-off, top sign-off (top-5), `make ir-sum` |
| Input and output budgets | 430, 400, 4500 ps in; 500, 4500 ps out | in the constraints; sign-off's sdc check passes | tile and top sign-off |
| Mutants | 26 of 30, 14 of 20 | tile 86.7% and 85.0%; top 100% and 95.0% | sign-off, mutants (top: CI at `05e416e`) |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.9% and 98.9% | sign-off, coverage |
| Scan chains flushed | every chain | tile 2 of 2, top's own 2 of 2, 24 tile chains wired to the top's ports | run record "Scan shift and reset simulations" |
| Control outputs after reset | none unknown | none unknown, top and tile | run record "Scan shift and reset simulations" |
| Reset assertion on clock edges | every asynchronous flop feeds two plain flops | 4 asynchronous flops, 0 violations | `make reset-assert` |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS; top SIGNOFF FAIL (routing, DRC and LVS at 7 router shorts, record; setup, slew and clock slew open) | tile sign-off, top sign-off (top-5) |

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
| `tb/run_bench.sh` | the twelve testbench runs (fifteen tests) on the RTL |
| `make reset-assert` | the check that every reset synchronizer feeds two plain flops before any logic |
| `make scan-shift-tile`, `make scan-shift-top` | the scan shift flush through every chain of a placed level |
| `make reset-x` | the four-state reset check of the top and the tile |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make views` | both levels to GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make flat-timing` | both levels' final netlists timed flat, each tile copy with its own parasitics, in both modes at SS and FF |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off and the project's own checks (scan shift, reset from X, reset assertion, flat timing, IR sum, target checks) |
| `make ir-sum` | the two levels' sign-off IR drops added for each rail (after `make signoff`) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
`build/` is made by the first run; keep it off the repository (a link to a
cache folder serves).
