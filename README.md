# Androsace-CPS

Androsace-CPS is the caustic phase solver of a light-steering cinema projector
processor. For each colour plane of a frame it takes a 128x128 map of 12-bit
target densities, solves the Monge-Ampere equation for the transport potential
by nonlinear (FAS) multigrid, subtracts the paraxial reference, and returns the
phase modulator's pattern as 10-bit wrapped phases. It is built in ASAP7 at
1.0 GHz as four hardened instances of one tile partition (`cps_tile`, one 64x64
quadrant and eight banks each) and an L-shaped top (`cps_top`) with the coarse
levels, the sequencer and the streams.

![Routed top with its four tiles, run 111](runs/img/cps_top_route.png)

## Targets and results

The table below compares the specification's targets with the latest measured
figures. Layout figures come from builds of the RTL of commit a2842a3 (the RTL
freeze; later commits change only assertions and the testbench), and the run
column names the record in ``runs/`` that gave them. Bench figures come from
the twelve runs of the testbench on the current commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, setup | slack >= 0 | tile +21.8 ps, top +27.3 ps, flat +14.2 ps | 014, 111, 202 |
| Hold at FF | slack >= 0 | tile +7.5 ps, top +13.3 ps, flat +7.8 ps | 014, 111, 202 |
| Scan shift at 100 MHz, setup | slack >= 0 | tile +5,627 ps, top +223 ps | 011, 111 |
| Density 450 ps, phase 550 ps, ring 2.5 ns each way | met in sign-off | met | 111 |
| Frame: 3 colours of 16 V-cycles | <= 2,000,000 cycles (2 ms) | 1,842,438 cycles (1.84 ms) | bench workload |
| Halo link, lane to neighbouring lane | <= 4 cycles | 4 (RTL assertion, flat trace) | bench, 202 |
| Lane read to write-back | <= 20 cycles | 17 tile lanes, 18 top lane (RTL assertions) | bench |
| Tile utilization at RTL freeze | 52% | sized for 52%; 53.4% placed, 54.6% routed | 013 |
| Plain channels between tiles | <= 12 um | 12.144, 11.994, 11.958 um | 202 (open) |
| SLVT share of cells | <= 32% | tile 9.1%, top 16.7% | 202 |
| Layers | tile M1-M6, top to M7, power M8-M9 | as specified | 202 |
| Static IR drop | 1.0% tile + 2.0% top | tile 0.57%, top 9.57% VDD | 014, 111 (open) |
| Cells per tile (LANES = 2) | estimate 25,000, ceiling 50,000 | 46,786 | 014 |
| Cells of the top's own logic | estimate 17,600, ceiling 35,200 (sign-off allows 52,800) | 48,314 | 111 |
| Testbench, coverage | 90% lines and branches | 12 runs pass; 99.6% lines, 99.5% branches | bench |
| Mutants, top / tile | 26 of 30 and 14 of 20 | top passes; tile 25 of 30 | CI, 014 (open) |

## Status

The design is **not signed off**. The RTL is frozen at commit a2842a3 with the
tile outline that 52% utilization gives (258.7 x 104.2 um) and the top's L
derived from it (802.4 x 251.1 um bounding box, run 111); later RTL changes
need a reason from a report, a review or a failing test.

Closed:
- The specification (`doc/`) and the bit-exact reference model; all twelve
  testbench runs pass against the model, also from zero, all-ones and random
  start states; coverage and the top's mutant bars are met.
- The tile is routed to GDS; in run 014 every sign-off check passed except
  mutants: setup, hold, clocks, electrical, IR drop, routing, DRC and LVS
  included.
- The top is routed to GDS with one tile GDS placed four times; in run 111
  its timing and most layout checks passed.
- Flat timing across both levels with extracted parasitics (runs 200 to 202),
  and the one rebudget of the tile's ports (version 2, with version 1 kept).

Open (each stands in `signoff/pending` with its figure):
- The tile's mutant score, 25 of 30 against 26.
- The top's static IR drop (9.57%) and 14 unbuffered ring input ports.
- The top's levels check, which waits for the tile's PASS.
- The lowest-mode remainder after 16 V-cycles (0.263).
- Flat run 202 breaks port budget version 2 on a few bits, and the tile has
  not yet been rebuilt against version 2.
- The NW-SW channel is 0.144 um over the 12 um limit.
- Not yet run at the top: DRC, LVS, gate-level simulation, equivalence,
  structure and crossings. `make signoff` has not yet run end to end from a
  clean checkout.

## Build and test

The test command, which continuous integration runs, is

    make test

It runs the model's tests, the sign-off command's design, bench and mutant
checks at both levels, the tile flow through placement with the floorplan check
and the equivalence of the placed netlist with the RTL, and the early sign-off
of the placed tile.

Other targets by level and stage: `synth-tile`, `floorplan-tile`, `place-tile`,
`report-tile`, `check-floorplan`, `eqcheck-tile`, `early-tile`, and the same
for the top (`synth-top`, `floorplan-top`, `place-top`, `early-top`). Build
folders live under `build/`, which is a local link to a cache folder and is
never committed.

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
