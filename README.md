# Androsace-CPS

Androsace-CPS is the caustic phase solver of a light-steering cinema projector
processor. For each colour plane of a frame it takes a 128x128 map of 12-bit
target densities, solves the Monge-Ampere equation for the transport potential
by nonlinear (FAS) multigrid, subtracts the paraxial reference, and returns the
phase modulator's pattern as 10-bit wrapped phases. It is built in ASAP7 at
1.0 GHz as four hardened instances of one tile partition (`cps_tile`, one 64x64
quadrant and eight banks each) and an L-shaped top (`cps_top`) with the coarse
levels, the sequencer and the streams.

![Routed top with its four tiles, run 121](runs/img/cps_top_route.png)

## Releases

Tags do not travel with the repository that chip integration receives, so
each release is recorded here by commit.

| Release | Commit | Date | cps_tile | cps_top | Open items |
|---|---|---|---|---|---|
| 1.0 | 7a02219 (sources), 963949e (record) | 2026-12-23 | SIGNOFF PASS | SIGNOFF OPEN | top ir ('tool:' row) |
| 1.1 | eee1132 (sources), 0355cd0 (record) | 2026-12-24 | SIGNOFF PASS | ECO top (cps_top_eco): SIGNOFF OPEN | top ir ('tool:' row), as in 1.0 |

Release 1.0 was signed off by a clean `make signoff` of commit 7a02219 in
one invocation of 82 minutes (run 123). Its rtl/, flow/ and constraints/ are
kept as they are, so that `make` rebuilds its databases byte for byte;
release 1.1 changes the top only through `eco/`. Release 1.1 is the top of
release 1.0 with the phase-offset ECO (PHASE_OFFSET in REG3). It was judged
by a clean `make signoff` of commit eee1132 from a fresh clone in one
invocation of 81 minutes (run 129), which rebuilt release 1.0 (its tile and
top DEF the same bytes as those of the working build and of an earlier clean
clone of 6dc7892), applied the ECO, and ran the sign-off command on the tile
(SIGNOFF PASS) and the ECO top (SIGNOFF OPEN, only ir open on its 'tool:'
row) beside flat timing and the project's checks, which all passed and each
failed on its bad input.

## Targets and results

Every figure below comes from the clean `make signoff` of commit eee1132
(run 129), release 1.1, unless another run is named. The lowest-mode figure
comes from the model (run 300). Release 1.0's figures are those of run 123
(commit 7a02219).

| Target | Specification | Measured (release 1.1) | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, setup | slack >= 0 | tile +23.3 ps, ECO top +20.5 ps, flat +17.3 ps | 129 |
| Hold at FF | slack >= 0 | tile +10.0 ps, ECO top +12.5 ps, flat +8.6 ps | 129 |
| Scan shift at 100 MHz, setup | slack >= 0 | tile +4,803 ps, ECO top +214.1 ps, flat +218.7 ps | 129 |
| Scan shift through every chain | all chains shift | 4 tile and 21 top chains pass on the ECO netlist | 129 |
| Scan inputs in functional mode | no functional path | the model's phases with scan_in random every cycle, ECO netlist | 129 |
| No flat path breaks a port budget | 0 port bits | 0 in both modes at both corners | 129 |
| One tile GDS serves all four placements | one GDS | one GDS placed R0, MX, MY, MY; DRC and LVS pass at the top | 129 |
| Frame: 3 colours of 16 V-cycles | <= 2,000,000 cycles (2 ms) | 1,872,582 cycles (1.87 ms) | 129 |
| Lowest mode left after 16 V-cycles | <= 1% | 0.6% on the ramp | 300 |
| Halo link, lane to neighbouring lane | <= 4 cycles | 4 (RTL assertion, flat trace) | 129 |
| Lane read to write-back | <= 20 cycles | 17 tile lanes, 18 top lane (RTL assertions) | 129 |
| Tile outline | 26,950 to 26,977 um² | 258.606 x 104.220 um, 26,952 um² | 129 |
| Top outline | 201,250 to 201,460 um² | 801.900 x 251.100 um, 201,357 um² | 129 |
| Plain channels between tiles | <= 12 um | 11.856, 11.868, 11.874 um | 129 |
| SLVT share of cells | <= 32% | tile 9.8%, ECO top 13.8% | 129 |
| Layers | tile M1-M6, top to M7, power M8-M9 | as specified | 129 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.57%; under every tile placement 1.366% in all, 0.738% in the top's grid (own check, ECO top); 5.88% by the sign-off check's point load (open, tool) | 129, 127 |
| Cells per tile (LANES = 2) | ceiling 75,000 | 46,607 synthesized | 129 |
| Cells of the top's own logic | ceiling 95,000 | 51,618 synthesized (patched RTL); release 1.0's 47,935 plus 1,303 ECO cells in the layout | 129 |
| Power, workload at TT | no limit | tile 56.42 mW, ECO top with tiles 287.45 mW | 129 |
| Testbench, coverage | 90% lines and branches | 12 runs pass (six with an offset test after the release's test); top 100% lines and branches | 129 |
| Mutants | 85% of all, 70% of control logic | tile 90% and 85%; ECO top 96.7% and 85%, mutants drawn in the changed modules too | 129 |
| ECO goals | cells added <= 1,400, none moved, nets rerouted <= 3,500 | 1,303 added, 0 moved, 0 removed, 3,219 rerouted | 129 |

## Status

Release 1.1 stands: the tile is signed off (SIGNOFF PASS) and the ECO top
ends SIGNOFF OPEN with only ir open on its 'tool:' row (run 129). Release
1.0 stands as recorded (run 123).

Closed in release 1.1:
- PHASE_OFFSET in REG3 (`doc/interface.rst`, sections 3 and 4), as an RTL,
  model and bench patch (`eco/phase_offset.patch`) applied to a copy under
  `build/eco`, reviewed (`doc/design_review.rst`, section 4, rows P1 to P11)
  and put into the routed top of release 1.0 by a scripted ECO (`eco/eco.mk`):
  the changed registers' cones of the patched netlist, placed with every
  start cell locked, a repair stage on the routed ECO's own extraction, and
  routing of the changed nets only (runs 128, 129).
- The patched bench keeps twelve runs: six of them run an offset test after
  the release's test (`doc/verification.rst`, section 2).
- The surviving top mutant (`!pass_start` held at 1 in cps_coarse_ctrl):
  `make check-mutant-pass-running` proves it equal outside the cycles that
  start a pass (`doc/verification.rst`, section 8.1).
- The drop model's 2.12% against sign-off's 1.67% at the level-3 SRAM: the
  whole difference is the solver's SRAM load (run 124).
- The hand-off SDC: plain SDC for each level, mode and corner, timed without
  the sign-off command's helper (`doc/integration.rst`, section 9.1). `make
  handoff` now builds the views of the ECO top.

Open:
- The top's ir check (tool, `signoff/pending`): signoff 1.6d still draws
  each tile's power at one node and reads 5.88% and 5.93% at the tile
  centres; `make check-tile-feed-ir` stands in (1.366% in all). An ir pass
  seen with 1.6d came from a build without the tile's own run, which counts
  the tiles at no power (run 127).
- 95 gates of the old wrap sum stay in the ECO layout without loads,
  because the frozen placement check counts a removed start cell.
- The repair stage's round of threshold swaps on release cells has never
  run on a layout (run 128 met setup before it).

Known weaknesses:
- At the worst point of its supply pins the level-3 SRAM reads 2.11% in the
  project's model, above the top's 2.0%; the sign-off command's one-node
  figure is 1.67% (run 124).
- The ECO's result is sensitive to small changes in its inputs: the same
  cone with another order of equal candidates gave -48.7 ps instead of
  +17.3 ps, because the ECO's routing reroutes release nets around new
  cells (run 128).
- The stalls run takes a different number of cycles in the four-state
  simulator than in Verilator, although every phase matches in both.

## Build and test

The test command, which continuous integration runs, is

    make -j 8 test

It runs the model's tests, the sign-off command's design, bench and mutant
checks at both levels, the four-state reset check and the level-3 mean check,
the tile flow through placement with the floorplan check and the equivalence
of the placed netlist with the RTL, and the early sign-off of the placed tile
and of the placed top, side by side at pinned core counts. Each part writes
its log to `build/test`.

    make signoff

rebuilds both levels of release 1.0 to GDS, applies the phase-offset ECO to
the routed top (`eco/eco.mk`), runs the sign-off command on the tile and
then on the ECO top (`signoff/cps_top_eco.toml`) beside the project's checks:
flat timing, the targets outside sign-off, the drop under every tile
placement, the four-state reset and level-3 mean checks, the proof of the
pass_running mutant, and the scan shift, functional-scan and reset checks of
the ECO netlist, each also on the bad input that must fail it. `make
signoff-top` signs off the release's own top. It runs outside CI.

    make handoff

builds the views that chip integration takes (GDS, LEF, Liberty at three
corners, netlists, SPEF, SDC, the port budgets and flat timing reports) from
the routed databases (the tile and the ECO top of release 1.1;
`HANDOFF_TOP=release` for release 1.0's top) into `build/handoff`, with a manifest of files, runs,
commits and checksums (`doc/integration.rst`, section 9).

Other targets by level and stage: `synth-tile`, `floorplan-tile`,
`place-tile`, `cts-tile`, `grt-tile`, `route-tile`, `final-tile`, `gds-tile`,
`views-tile`, `budget-views-tile`, and for the top `synth-top`,
`floorplan-top`, `place-top`, `cts-top`, `grt-top`, `route-top`, `eco-top`,
`final-top`, `gds-top`. Build folders live under `build/`, which is a local
link to a cache folder and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is
the project's sign-off, the OpenROAD flow scripts at `$FLOW_HOME` with the
ASAP7 platform, Verilator 5, Python 3 with numpy and pytest, and the four tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. Nothing outside `tools/` names them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (start at `doc/index.rst`), interface, floorplan, integration notes, test plan and design review |
| `model/` | the bit-exact reference model and its tests |
| `rtl/`, `models/` | the RTL, one module per file, and simulation models of the four SRAMs |
| `tb/` | the self-checking top-level testbench and the model's vectors |
| `constraints/` | SDC of both levels, functional and shift modes |
| `flow/` | floorplan, pin, macro, power grid, scan and placement scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | density cases and check inputs the project writes itself |
| `eco/` | the release 1.1 patch, the ECO stage on the routed top and its checks |
| `tools/` | the tool layer |
