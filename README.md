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

## Targets and results

The table below compares the specification's targets with the figures of
the clean `make signoff` of commit dbae182, made from an empty build folder
in a fresh clone, with the top's sign-off run again at commit e32617c after
its pending list was mended (run 122). Both levels rebuilt to the same DEF
files as the working builds of runs 015 and 121. The run column names the
record in `runs/` that holds each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, setup | slack >= 0 | tile +23.3 ps, top +23.1 ps, flat +15.9 ps | 018, 122, 204 |
| Hold at FF | slack >= 0 | tile +10.0 ps, top +12.5 ps, flat +8.6 ps | 018, 122, 204 |
| Scan shift at 100 MHz, setup | slack >= 0 | tile +4,803 ps, top +218.0 ps, flat +221.9 ps | 018, 122, 204 |
| Scan shift through every chain | all chains shift | 4 tile and 21 top chains pass | 122 |
| Scan inputs in functional mode | no functional path | the model's phases with scan_in random every cycle | 017, 122 |
| No flat path breaks a port budget | 0 port bits | 0 in both modes at both corners | 204 |
| One tile GDS serves all four placements | one GDS | one GDS placed R0, MX, MY, MY; DRC and LVS pass at the top | 122 |
| Frame: 3 colours of 16 V-cycles | <= 2,000,000 cycles (2 ms) | 1,872,582 cycles (1.87 ms) | 122 |
| Lowest mode left after 16 V-cycles | <= 1% | 0.6% on the ramp | 300 |
| Halo link, lane to neighbouring lane | <= 4 cycles | 4 (RTL assertion, flat trace) | bench, 204 |
| Lane read to write-back | <= 20 cycles | 17 tile lanes, 18 top lane (RTL assertions) | bench |
| Tile outline | 26,950 to 26,977 um² | 258.606 x 104.220 um, 26,952 um² | 018 |
| Top outline | 201,250 to 201,460 um² | 801.900 x 251.100 um, 201,357 um² | 122 |
| Plain channels between tiles | <= 12 um | 11.856, 11.868, 11.874 um | 122 |
| SLVT share of cells | <= 32% | tile 9.8%, top 13.1% | 018, 122 |
| Layers | tile M1-M6, top to M7, power M8-M9 | as specified | 122 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.57%; under every tile placement 1.37% in all, 0.74% in the top's grid (own check); 5.9% by the sign-off check's point load (open, tool) | 018, 120, 122 |
| Cells per tile (LANES = 2) | ceiling 75,000 | 46,607 synthesized | 018 |
| Cells of the top's own logic | ceiling 95,000 | 47,935 synthesized; 233,859 at all levels | 122 |
| Power, workload at TT | no limit | tile 56.42 mW, top with tiles 287.35 mW | 018, 122 |
| Testbench, coverage | 90% lines and branches | 12 runs pass; top 100% lines and branches | 122 |
| Mutants | 85% of all, 70% of control logic | tile 90% and 85%; top 96.7% and 85% | 018, 122 |

## Status

The tile is signed off: SIGNOFF PASS in the clean `make signoff` (run 018).
The top is not signed off. In that clean run its sign-off ended SIGNOFF FAIL,
because the ir row had been taken off the pending list after a partial run
and the run record still held the figures of run 119. With the row restored,
its sign-off run again in the same build ends SIGNOFF OPEN with every check
passed but ir, which stands in `signoff/pending` with a reason that starts
with 'tool:' (run 122). Flat timing, the targets outside sign-off and every
project check passed in the clean run. CI (`.ci/run`) took 9 min 18 s in a
clean clone with an empty HOME.

Closed:
- The specification (`doc/`) and the bit-exact reference model; all twelve
  testbench runs pass against the model; coverage and the mutant bars of
  both levels are met.
- The lowest-mode decay (design review S1): level 3 is over-relaxed by 27/16
  and the mean of its restricted residual is removed, which leaves 0.6% of
  the mode after 16 V-cycles, against 26.3% before, and keeps the frame at
  1.87 ms (runs 300, 121).
- The tile: every sign-off check passes (run 018), laid out against port
  budget version 2.
- The top: routed to GDS with one tile GDS placed four times, closed to the
  tile's port budget through budget views; every check but ir passes.
- Flat timing across both levels with extracted parasitics: no port bit
  breaks budget version 2 (run 204). Both budget versions are kept, with the
  slacks behind the change (`doc/floorplan.rst`, section 9).
- The project's checks: the scan shift through all 25 chains, the functional
  run with scan_in moving on the routed netlists (which proves the scan false
  paths of functional mode), the four-state reset check, the level-3 mean
  check, the drop under every tile placement and the targets outside
  sign-off, each also failing on its bad input.
- The hand-off views (`make handoff`) and the integration notes
  (`doc/integration.rst`).

Open (`signoff/pending`):
- The top's ir check (tool): in a whole run it draws each tile's power at one
  node at the tile's centre and reads 5.9% there. `make check-tile-feed-ir`
  stands in: at most 1.37% from the bumps to a tile's cells at any of the four
  placements, 0.74% of it in the top's grid, with the top's own cells and
  SRAMs drawing from the same bumps (run 120). A run without the bench counts
  the tiles at no power and reads 1.67% on the top's own cells (run 122).

Known weaknesses:
- The project's whole-chip drop model reads 2.12% at the level-3 SRAM,
  against 1.67% for the same SRAM in sign-off; the cause was not found (run
  120).
- Of the top's four surviving mutants in run 122, three are answered in
  `doc/verification.rst`, section 8. The fourth, `!pass_start` held at 1 in
  cps_coarse_ctrl's pass_running, has neither an answer nor a test yet.
- The stalls run takes a different number of cycles in the four-state
  simulator than in Verilator, although every phase matches in both.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. A clean `make signoff` of commit
7a02219, whose sources the release keeps, gave cps_tile SIGNOFF PASS and
cps_top SIGNOFF OPEN with ir alone open, and every project check passed, in
one invocation of 82 minutes (run 123). The commits after it add only this
record.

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

rebuilds both levels to GDS, ECO stage included, and runs the sign-off
command on the tile, then the sign-off command on the top beside the
project's checks: flat timing (`flat-timing`), the targets outside sign-off
(`check-targets`), the drop under every tile placement
(`check-tile-feed-ir`), the four-state reset check, the level-3 mean check
(`check-coarse-mean`), the scan shift check (`check-scan-shift`) and the
functional run with scan_in moving (`check-scan-functional`), each of the
project's checks also on the bad input that must fail it. From an empty
build folder it took 85 minutes (run 122). It runs outside CI.

    make handoff

builds the views that chip integration takes (GDS, LEF, Liberty at three
corners, netlists, SPEF, SDC, the port budgets and flat timing reports) from
the routed databases into `build/handoff`, with a manifest of files, runs,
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
| `tools/` | the tool layer |
