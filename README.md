# Androsace-CPS

Androsace-CPS is the caustic phase solver of a light-steering cinema projector
processor. For each colour plane of a frame it takes a 128x128 map of 12-bit
target densities, solves the Monge-Ampere equation for the transport potential
by nonlinear (FAS) multigrid, subtracts the paraxial reference, and returns the
phase modulator's pattern as 10-bit wrapped phases. It is built in ASAP7 at
1.0 GHz as four hardened instances of one tile partition (`cps_tile`, one 64x64
quadrant and eight banks each) and an L-shaped top (`cps_top`) with the coarse
levels, the sequencer and the streams. From release 1.2 its SRAMs and
registers are clocked only in the cycles that use them.

![Routed top with its four tiles, run 131](runs/img/cps_top_route.png)

## Releases

Tags do not travel with the repository that chip integration receives, so
each release is recorded here by commit. A release is rebuilt by checking out
its source commit into a fresh clone, linking `build/` to an empty folder and
running `make signoff` (and `make handoff` for its views).

| Release | Commit | Date | cps_tile | cps_top | Open items |
|---|---|---|---|---|---|
| 1.0 | 7a02219 (sources), 963949e (record) | 2026-12-23 | SIGNOFF PASS | SIGNOFF OPEN | top ir ('tool:' row) |
| 1.1 | eee1132 (sources), 0355cd0 (record) | 2026-12-24 | SIGNOFF PASS | ECO top (cps_top_eco): SIGNOFF OPEN | top ir ('tool:' row), as in 1.0 |
| 1.2 | 4e3c320 (sources), 53785fa (record) | 2026-12-24 | SIGNOFF PASS | SIGNOFF OPEN | top ir ('tool:' row), as in 1.0 |

Release 1.2 is the first power recovery. It is a new build of both levels
from RTL that includes release 1.1's phase offset, which is now part of
`rtl/`, `model/` and the bench; the ECO of release 1.1 and its configuration
have left main, and history keeps them. Its figures come from one clean
`make signoff` of commit 4e3c320 in a fresh clone with an empty build folder,
which ran in one invocation of 99 minutes and exited 0 (runs 020, 131 and
206), and `make handoff` built its views from commit b359751. At 4e3c320
`make handoff` stops at its plain-SDC check's bad input, which assumed that
the tile's worst setup path starts at a port; b359751 mends only that, so
its layouts are those of 4e3c320. A first record of release 1.2, at
2481db4 and 55491c8 (runs 019, 130 and 205), left flat timing open; those
commits are superseded.

## Targets and results

Every figure below is release 1.2's, from the runs named (the clean
`make signoff` of commit 4e3c320). Release 1.1's figures are those of run 129
(commit eee1132).

| Target | Specification | Measured (release 1.2) | Run |
|---|---|---|---|
| Power, tile, workload at TT | <= 36.0 mW | 31.09 mW (56.42 in release 1.1) | 020 |
| Power, top with four tiles | <= 185.0 mW | 167.41 mW (287.45 in release 1.1) | 131 |
| Energy per workload | no limit | tile 7,528 nJ, top with tiles 40,531 nJ | 020, 131 |
| Flops behind a clock gate | no limit | tile 93.2% (466 gates), top 96.9% (518 gates) | 020, 131 |
| Core clock 1.0 GHz at SS, setup | slack >= 0 | tile +13.5 ps, top +17.8 ps, flat +4.3 ps | 020, 131, 206 |
| Hold at FF | slack >= 0 | tile +8.2 ps, top +12.2 ps, flat +10.1 ps | 020, 131, 206 |
| Scan shift at 100 MHz, setup | slack >= 0 | tile +4,789 ps, top +260.2 ps, flat +287.6 ps | 020, 131, 206 |
| Scan shift through every chain | all chains shift | 4 tile and 21 top chains, gates open under scan_en | 131 |
| Scan inputs in functional mode | no functional path | the model's phases with scan_in random every cycle | 131 |
| No flat path breaks a port budget | 0 port bits | 0 in both modes at both corners | 206 |
| One tile GDS serves all four placements | one GDS | one GDS placed R0, MX, MY, MY; DRC and LVS pass at the top | 131 |
| Frame: 3 colours of 16 V-cycles | <= 2,000,000 cycles (2 ms) | 1,872,582 cycles (1.87 ms), unchanged | 131 |
| Lowest mode left after 16 V-cycles | <= 1% | 0.6% on the ramp | 300 |
| Halo link, lane to neighbouring lane | <= 4 cycles | 4 (RTL assertion, 12 links in the layout) | 131 |
| Lane read to write-back | <= 20 cycles | 17 tile lanes, 18 top lane (RTL assertions) | 131 |
| Tile outline | 26,950 to 26,977 um² | 258.606 x 104.220 um, 26,952 um² | 020 |
| Top outline | 201,250 to 201,460 um² | 801.900 x 251.100 um, 201,357 um² | 131 |
| Plain channels between tiles | <= 12 um | 11.856 to 11.874 um | 131 |
| SLVT share of cells | <= 32% | tile 9.9%, top 10.0% | 020, 131 |
| Layers | tile M1-M6, top to M7, power M8-M9 | as specified | 131 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.33%; under every tile placement 1.431% in all, 0.636% in the top's grid (own check, tiles drawn at 49.5 mW); 3.24% and 3.27% by the sign-off check's point load (open, tool) | 020, 131 |
| Cells per tile (LANES = 2) | ceiling 50,000 | 41,413 synthesized | 020 |
| Cells of the top's own logic | ceiling 95,000 | 41,325 synthesized | 131 |
| Testbench, coverage | 90% lines and branches | 12 runs pass at both levels; top 100% lines and branches | 131 |
| Mutants | 85% of all, 70% of control logic | tile 93.3% and 90%, top 96.7% and 80% | 020, 131 |

## Status

The tile is signed off (SIGNOFF PASS, run 020). The top ends SIGNOFF OPEN with
only ir open on its 'tool:' row (run 131). Both power targets are met, and the
flat timing of the two levels, the project's own check, passes in both modes
at both corners with no port bit over budget (run 206). Every project check
passed and failed on its bad input in the same clean `make signoff`.

Closed in release 1.2:
- Power analysis by unit and busy fractions (`doc/power.rst`), the plan and
  its review (`doc/design_review.rst`, section 5, rows G1 to G7).
- SRAM clock gates on ce at both levels, unit gates by the sequencer's phase,
  and register gates from synthesis (sixteen bits or more).
- The gating check on the workload (`make check-gating`), which fails on a
  gate forced open, and every kind of gate forced open in turn
  (`make check-gating-each`); the workload with the SRAMs ungated
  (`make check-sram-open`); the four-state reset check on the routed
  netlist; scan shift and functional-scan checks on the new netlists.
- Flat timing, open after two attempts in the first record (run 205), closed
  by a third: the tile's routed repair keeps 45 ps of setup on input port
  paths and pads hold only where it misses the margin, and the top's ECO
  stage keeps 30 ps on output port paths and 8 ps of hold (run 206).
- A clean `make signoff` of release 1.2 from a fresh clone (99 minutes, one
  invocation, exit 0), and `make handoff` of its views.

Open:
- The top's ir check (tool, `tb/pending`): signoff 1.6d still draws each
  tile's power at one node and reads 3.24% and 3.27% at the tile centres
  (run 131); `make check-tile-feed-ir` stands in. With the tiles gated, the
  timer that this check uses clocks every register, so it draws each tile at
  about 49.5 mW rather than the sign-off's 31.09 mW, which overstates its drop;
  on that load the level-3 SRAM reads 2.113% at the worst point of its pins,
  above the top's 2.0%.

Known weaknesses:
- Flat setup at SS is +4.3 ps, and the rs_ inputs keep 4.3 ps of their inside
  budget in the flat (run 206). Tile hold at FF is +8.2 ps, under the flow's
  10 ps margin, since the routed repair no longer pads ends that meet it.
- The top's sign-off skew rose to 79.3 ps (43.2 ps in run 130), within the
  clocks check.
- The gating check counts the RTL's gates on the RTL only; the 447 and 509
  gates that synthesis puts in are covered by the bench and the equivalence
  check, not by an edge count on the netlist.
- Tile mutant survivor 103 reads bank 0 in every read-out cycle, opening its
  ce and its gate together. The sign-off command's mutant check still counts
  it as a survivor. The gating check now holds every SRAM's ce cycles to the
  model's accesses and fails on it (`make check-gating-ce-bad`,
  `doc/verification.rst`, section 13.4).
- The halo relay's gate stays open through load, commit, divide and emit
  (about 0.09 mW, review row G5).
- Hold buffers rose from 2,792 to 4,348 in the tile and from 2,432 to 5,416
  at the top (0.04 and 0.16 mW).

## Build and test

The test command, which continuous integration runs, is

    make -j 8 test

It runs the model's tests, the sign-off command's design, bench and mutant
checks at both levels, the four-state reset check, the level-3 mean check, the
gating check and the workload with the SRAMs ungated,
the tile flow through placement with the floorplan check and the equivalence
of the placed netlist with the RTL, and the early sign-off of the placed tile
and of the placed top, side by side at pinned core counts. Each part writes
its log to `build/test`.

    make signoff

rebuilds both levels to GDS, runs the sign-off command on the tile and then
on the top beside the project's checks: flat timing, the targets outside
sign-off, the drop under every tile placement, the four-state reset checks of
the RTL and the routed netlist, the level-3 mean check, the proofs of the
pass_running and idle_step mutants, the gating checks, the workload with the
SRAMs ungated, and the scan shift and functional-scan checks, each also on the
bad input that must fail it. It runs outside CI.

    make handoff

builds the views that chip integration takes (GDS, LEF, Liberty at three
corners, netlists, SPEF, SDC, the port budgets and flat timing reports) from
the routed databases of both levels into `build/handoff`, with a manifest of files, runs,
commits and checksums (`doc/integration.rst`, section 9).

Other targets by level and stage: `synth-tile`, `floorplan-tile`,
`place-tile`, `cts-tile`, `grt-tile`, `route-tile`, `final-tile`, `gds-tile`,
`views-tile`, `budget-views-tile`, and for the top `synth-top`,
`floorplan-top`, `place-top`, `cts-top`, `grt-top`, `route-top`, `eco-top` (the
scripted repair stage on the routed top),
`final-top`, `gds-top`. Build folders live under `build/`, which is a local
link to a cache folder and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is
the project's sign-off, the OpenROAD flow scripts at `$FLOW_HOME` with the
ASAP7 platform, Verilator 5, Python 3 with numpy and pytest, SymbiYosys with
Yosys (read_slang) and Yices for the idle_step proof, and the four tools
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
