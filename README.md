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
| 1.1 | not released | | tile as 1.0 | ECO top not signed off | setup of the ECO top, bench run count, see Status (runs 125, 126) |

Release 1.0 was signed off by a clean `make signoff` of commit 7a02219 in
one invocation of 82 minutes (run 123). Its rtl/, flow/ and constraints/ are
kept as they are, so that `make` rebuilds its databases byte for byte;
release 1.1 changes the top only through `eco/`.

## Targets and results

Every figure below comes from the clean `make signoff` of commit 7a02219
(run 123), whose tile and top rebuilt byte for byte to the DEF files of runs
018 and 122, from which the reports are quoted. The lowest-mode figure comes
from the model (run 300). They are the figures of release 1.0; the ECO top of
release 1.1 has none yet.

| Target | Specification | Measured (release 1.0) | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, setup | slack >= 0 | tile +23.3 ps, top +23.1 ps, flat +15.9 ps | 123 |
| Hold at FF | slack >= 0 | tile +10.0 ps, top +12.5 ps, flat +8.6 ps | 123 |
| Scan shift at 100 MHz, setup | slack >= 0 | tile +4,803 ps, top +218.0 ps, flat +221.9 ps | 123 |
| Scan shift through every chain | all chains shift | 4 tile and 21 top chains pass | 123 |
| Scan inputs in functional mode | no functional path | the model's phases with scan_in random every cycle | 123 |
| No flat path breaks a port budget | 0 port bits | 0 in both modes at both corners | 123 |
| One tile GDS serves all four placements | one GDS | one GDS placed R0, MX, MY, MY; DRC and LVS pass at the top | 123 |
| Frame: 3 colours of 16 V-cycles | <= 2,000,000 cycles (2 ms) | 1,872,582 cycles (1.87 ms) | 123 |
| Lowest mode left after 16 V-cycles | <= 1% | 0.6% on the ramp | 300 |
| Halo link, lane to neighbouring lane | <= 4 cycles | 4 (RTL assertion, flat trace) | 123 |
| Lane read to write-back | <= 20 cycles | 17 tile lanes, 18 top lane (RTL assertions) | 123 |
| Tile outline | 26,950 to 26,977 um² | 258.606 x 104.220 um, 26,952 um² | 123 |
| Top outline | 201,250 to 201,460 um² | 801.900 x 251.100 um, 201,357 um² | 123 |
| Plain channels between tiles | <= 12 um | 11.856, 11.868, 11.874 um | 123 |
| SLVT share of cells | <= 32% | tile 9.8%, top 13.1% | 123 |
| Layers | tile M1-M6, top to M7, power M8-M9 | as specified | 123 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.57%; under every tile placement 1.37% in all, 0.74% in the top's grid (own check); 5.9% by the sign-off check's point load (open, tool) | 123, 124 |
| Cells per tile (LANES = 2) | ceiling 75,000 | 46,607 synthesized | 123 |
| Cells of the top's own logic | ceiling 95,000 | 47,935 synthesized; 233,859 at all levels | 123 |
| Power, workload at TT | no limit | tile 56.42 mW, top with tiles 287.35 mW | 123 |
| Testbench, coverage | 90% lines and branches | 12 runs pass; top 100% lines and branches | 123 |
| Mutants | 85% of all, 70% of control logic | tile 90% and 85%; top 96.7% and 85% | 123 |

## Status

Release 1.0 stands: the tile is signed off (SIGNOFF PASS) and the top ends
SIGNOFF OPEN with only ir open on a 'tool:' row (run 123).

Release 1.1 (PHASE_OFFSET in REG3, `doc/interface.rst`, sections 3 and 4) is
not closed. The specification, model, RTL patch (`eco/phase_offset.patch`),
bench runs, review rows P1 to P11 (`doc/design_review.rst`, section 4) and
the ECO stage on the routed top (`make eco-layout`, run 125) exist. In the
working build at commit 13c956a the ECO routes clean and passes the frozen,
structure and crossing checks of the sign-off command and the project's scan
shift, functional-scan and reset checks on its netlist, but it misses setup
by 191.6 ps on the FIFO's write side (flow extraction), and no whole sign-off
run of the ECO top was made. The last clean `make signoff` (commit 9d38b20,
run 126) rebuilt release 1.0 and signed off the tile, and then stopped at the
ECO's final stage, whose earlier cone script left 96 routing violations.

Closed in this release cycle:
- The surviving top mutant (`!pass_start` held at 1 in cps_coarse_ctrl):
  not equivalent on its own, because the first cycle of a pass gains a read;
  `make check-mutant-pass-running` proves it equal outside the cycles that
  start a pass, and the reason at the top is given in
  `doc/verification.rst`, section 8.1.
- The drop model's 2.12% against sign-off's 1.67% at the level-3 SRAM: the
  whole difference is the solver's SRAM load (spread over its pins against one
  node); solved as the sign-off command solves it, the model reads 1.67% and
  1.55% (run 124).
- The README's table and the release table above, each with one clean run
  and its commit.

- The hand-off SDC: `make handoff` writes plain SDC for each level, mode and
  corner and times the hand-off netlist and SPEF with them in a session that
  reads no file of the sign-off command; all 24 worst setup and hold figures
  match sign-off within 0.001 ps (`doc/integration.rst`, section 9.1).

Open:
- The ECO top of release 1.1 misses setup by 191.6 ps at SS in the flow's
  extraction (40 endpoints, FIFO write side) and needs a repair stage on the
  routed database; it has no sign-off verdict (run 125).
- The sign-off equivalence check of that layout had not ended when this
  README was written; on the first layout it found six FIFO registers wrong,
  which the 256 random patterns of the cone script had let match a wrong net
  (it now uses 4,096).
- The patched bench has 18 runs; the sign-off command allows twelve, so its
  design check fails until the offset runs are folded into fewer runs.
- 114 gates of the old wrap sum stay in the ECO layout without loads,
  because the frozen placement check counts a removed start cell.
- The top's ir check (tool), as in release 1.0 (`signoff/pending`).

Known weaknesses:
- At the worst point of its supply pins the level-3 SRAM reads 2.11% in the
  project's model, above the top's 2.0%; the sign-off command's one-node
  figure is 1.67% (run 124).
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
| `eco/` | the release 1.1 patch, the ECO stage on the routed top and its checks |
| `tools/` | the tool layer |
