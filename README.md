# Androsace-CPS

Androsace-CPS is the caustic phase solver of a light-steering cinema projector
processor. For each colour plane of a frame it takes a 128x128 map of 12-bit
target densities, solves the Monge-Ampere equation for the transport potential
by nonlinear (FAS) multigrid, subtracts the paraxial reference, and returns the
phase modulator's pattern as 10-bit wrapped phases. It is built in ASAP7 at
1.0 GHz as four hardened instances of one tile partition (`cps_tile`, one 64x64
quadrant and eight banks each) and an L-shaped top (`cps_top`) with the coarse
levels, the sequencer and the streams.

![Routed top with its four tiles, run 115](runs/img/cps_top_route.png)

## Targets and results

The table below compares the specification's targets with the latest measured
figures. Layout figures come from builds of commit 54daf36 on the RTL of the
freeze (commit a2842a3; later commits change only assertions, the testbench
and the flow), which a clean checkout rebuilt to the same DEF files at both
levels, with the top's GDS merged again at commit 1631516 and judged whole at
commit e9fe3eb. The run column names the record in `runs/` that gave them.
Bench figures come from the twelve runs of the testbench on the current
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, setup | slack >= 0 | tile +23.3 ps, top +22.7 ps, flat +15.7 ps | 015, 119, 203 |
| Hold at FF | slack >= 0 | tile +10.0 ps, top +12.8 ps, flat +8.6 ps | 015, 119, 203 |
| Scan shift at 100 MHz, setup | slack >= 0 | tile +4,803 ps, top +258 ps | 015, 119 |
| Scan shift through every chain | all chains shift | 4 tile and 21 top chains pass | 016 |
| Density 450 ps, phase 550 ps, ring 2.5 ns each way | met in sign-off | met | 119 |
| No flat path breaks a port budget | 0 port bits | 0 in both modes at both corners | 203 |
| One tile GDS serves all four placements | one GDS | one GDS placed R0, MX, MY, MY; DRC and LVS pass at the top | 118, 119 |
| Frame: 3 colours of 16 V-cycles | <= 2,000,000 cycles (2 ms) | 1,842,438 cycles (1.84 ms) | bench workload |
| Halo link, lane to neighbouring lane | <= 4 cycles | 4 (RTL assertion, flat trace) | bench, 203 |
| Lane read to write-back | <= 20 cycles | 17 tile lanes, 18 top lane (RTL assertions) | bench |
| Tile utilization at RTL freeze | 52% | sized for 52%; 54.4% routed | 013, 015 |
| Plain channels between tiles | <= 12 um | 11.856, 11.868, 11.874 um | 115 |
| SLVT share of cells | <= 32% | tile 9.8%, top 11.3% | 015, 115 |
| Layers | tile M1-M6, top to M7, power M8-M9 | as specified | 115 |
| Static IR drop | 1.0% tile + 2.0% top | tile 0.57%; top cells 1.67%; under a tile 0.45% top share (own check), 5.9% by the sign-off check's point load | 015, 119, 117 (open) |
| Cells per tile (LANES = 2) | estimate 25,000, ceiling 50,000 | 46,607 | 015 |
| Cells of the top's own logic | estimate 17,600, ceiling 35,200 (sign-off allows 52,800) | 47,339 (233,259 at all levels) | 119 |
| Testbench, coverage | 90% lines and branches | 12 runs pass; 99.6% lines, 99.5% branches | bench |
| Mutants | 85% of all, 70% of control logic | tile 90% and 85%; top 96.7% and 85% | 015, 119 |

## Status

The design is **not signed off**. The tile is signed off (SIGNOFF PASS, run
015). The top's whole sign-off run ends in SIGNOFF OPEN with 29 checks
passed and ir open (run 119), after a first run had failed DRC and LVS on a
fault of the GDS merge, since mended (runs 116 and 118). The RTL is frozen at
commit a2842a3 with the tile outline that 52% utilization gives (258.6 x
104.2 um) and the top's L derived from it (801.9 x 251.1 um bounding box);
later RTL changes need a reason from a report, a review or a failing test.

Closed:
- The specification (`doc/`) and the bit-exact reference model; all twelve
  testbench runs pass against the model, also from zero, all-ones and random
  start states; coverage and the mutant bars of both levels are met.
- The tile: every sign-off check passes (run 015), laid out against port
  budget version 2.
- The top: routed to GDS with one tile GDS placed four times, closed to the
  tile's port budget through budget views; in run 119
  every check but ir passed, DRC, LVS, the bench on both netlists,
  equivalence, rtl, crossings, timing in both modes at three corners,
  electrical, routing, power, coverage, mutants and levels included.
- Flat timing across both levels with extracted parasitics: no port bit
  breaks budget version 2 (run 203). Both budget versions are kept, with the
  slacks behind the change (`doc/floorplan.rst`, section 9).
- The scan shift check through all 25 chains, the four-state reset check, and
  the targets outside sign-off (`make check-targets`).

Open (each stands in `signoff/pending` with its figure):
- The top's ir check (tool): it draws each tile's power at one node at the
  tile's centre and reads 5.9%. The project's own check, `make
  check-tile-feed-ir`, stands in: 1.08% from the bumps to a tile's cells,
  0.45% of it in the top's grid (run 117). The top's own cells and SRAMs see
  at most 1.67%.
- The lowest-mode remainder after 16 V-cycles (0.263 of a weak ramp); 15
  sweeps at level 3 would put the frame over 2 ms.

Also open:
- CI took about 27 minutes in a clean clone, against an aim of 20, most of it
  in the two mutant checks.
- A clean `make signoff` rebuilt both levels and signed off the tile (PASS,
  the same figures but one run time); its top sign-off first stopped on the tile's
  typical view, which `signoff-top` now builds, and was then stopped for time
  after the top's DEF had come out identical to that of runs 115 and 116. The
  top's whole run 119 was made in the working build instead, on the same
  layout.

## Build and test

The test command, which continuous integration runs, is

    make test

It runs the model's tests, the sign-off command's design, bench and mutant
checks at both levels, the four-state reset check, the tile flow through
placement with the floorplan check and the equivalence of the placed netlist
with the RTL, and the early sign-off of the placed tile and of the placed top.

    make signoff

rebuilds both levels to GDS, ECO stage included, and runs the sign-off
command on the tile and then on the top, flat timing (`flat-timing`), the
targets outside sign-off (`check-targets`), the drop under a tile from the
bumps (`check-tile-feed-ir`), the four-state reset check and the scan shift
check (`check-scan-shift`), each of the project's checks also on the bad
input that must fail it. It runs outside CI.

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
