# Androsace-CPS

Androsace-CPS is the caustic phase solver of a light-steering cinema projector
processor. For each colour plane of a frame it takes a 128x128 map of 12-bit
target densities, solves the Monge-Ampere equation for the transport potential
by nonlinear (FAS) multigrid, subtracts the paraxial reference, and returns the
phase modulator's pattern as 10-bit wrapped phases. It is built in ASAP7 at
1.0 GHz as four hardened instances of one tile partition (`cps_tile`, one 64x64
quadrant and eight banks each) and an L-shaped top (`cps_top`) with the coarse
levels, the sequencer and the streams. From release 1.2 its SRAMs and
registers are clocked only in the cycles that use them, and from release 1.3
its supply grid meets the static drop budget at the tiles. Release 1.3.1
mends four faults of the configuration ring and one of the tile's pr\_ port.

![Routed top with its four tiles, run 133](runs/img/cps_top_route.png)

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
| 1.3 | 7bf4499 (sources), 7af857f (record) | 2026-12-25 | SIGNOFF PASS | SIGNOFF PASS | none |
| 1.3.1 | 27c6f1a (sources), 25f1bb2 (record) | 2026-12-25 | SIGNOFF PASS | SIGNOFF PASS | none |

Release 1.3.1 mends five faults that simulation of release 1.3 showed at the
ports (`doc/design_review.rst`, section 7): configuration pending could read 0
while a set waited in the core, every read sent the set again, the first
status read after a ring reset showed zeros, the status crossing's source
reloaded its held word during a core reset, and cps_tile lost a pr\_ beat
taken while it was idle. Each has a directed test that fails on the RTL of
release 1.3 and passes on the RTL and on the routed netlists. It adds no
feature. Both levels were laid out again from synthesis with the flow,
floorplan and grid of release 1.3 (runs 022, 133 and 208), and their figures
were recorded on those layouts in commit 27c6f1a. Its figures come from one
clean `make signoff` of commit 27c6f1a in a fresh clone with an empty build
folder, which ran in one invocation of 124 minutes and exited 0, with DEFs
identical to the working build's (runs 022, 133 and 208). `make handoff` built
its views in the same clone at that commit in 31 minutes, its plain-SDC timing
check within 1 ps of sign-off and its manifest naming runs 022 and 133.
No ECO or metal-change script was retired by this release. The documents
of the release commits give a wrong bound for an update that comes while a
configuration transfer is in flight; `doc/interface.rst`, section 4.4, of
this commit gives the right one, with no change to sources or layouts.

After release 1.3.1 a test was added and no design source changed. A bench
runs frames on the configuration's reset defaults, after both resets and
after a ring reset alone, and compares every phase beat with the reference
model's (`make check-ring-defaults`, `doc/verification.rst`, section 14.6,
and `doc/design_review.rst`, section 8). It fails on a one-line fault of
REG1's reset value that had passed every test, because every other bench
wrote a set before its first frame. It runs in `make test`, and with its
netlist variant in `make signoff`. The release figures above are unchanged;
no clean `make signoff` was run for the added test.

Release 1.3 was the top's sign-off. It built both levels again, from the RTL
of release 1.2, on a denser supply grid: the tile's M6 supply pins and the
top's M7 straps run at 5.4 um in place of 10.8 um, since three quarters of
the drop that the sign-off command read at the tiles lay in the tile's own
M6 pins (`doc/floorplan.rst`, section 8.12). Function, power figures,
outlines, pins, channels and bumps are unchanged. Its figures come from one
clean `make signoff` of commit 7bf4499 in a fresh clone with an empty build
folder, which ran in one invocation of 88 minutes and exited 0 (runs
021, 132 and 207), and `make handoff` built its views in the same clone at
that commit. A first clean run, of commit f59b2d7, built the same layouts
and passed every check but two: the top's record check (its wire length was
9% over release 1.2's recorded figure) and the drop check under the tile
placements, which stopped on the new M7 pitch. 7bf4499 mends that check and
holds the figures recorded on those layouts. `make handoff` ran in 24 minutes,
its plain-SDC timing check within 1 ps of sign-off and its manifest naming
runs 021 and 132 at commit 7bf4499.

Release 1.2 was the first power recovery (runs 020, 131 and 206, commit
4e3c320; its views need b359751). A first record of release 1.2, at 2481db4
and 55491c8, is superseded.

## Targets and results

Every figure below is release 1.3.1's, from the runs named. Release 1.3's
figures, where they changed, follow in parentheses (runs 021, 132 and 207).

| Target | Specification | Measured (release 1.3.1) | Run |
|---|---|---|---|
| Power, tile, workload at TT | <= 36.0 mW | 30.97 mW (30.81) | 022 |
| Power, top with four tiles | <= 185.0 mW | 166.85 mW (166.42) | 133 |
| Energy per workload | no limit | tile 7,498 nJ, top with tiles 40,395 nJ | 022, 133 |
| Flops behind a clock gate | no limit | 466 gates in the tile and 518 at the top, as in release 1.2 | 022, 133 |
| Core clock 1.0 GHz at SS, setup | slack >= 0 | tile +20.8 ps (+24.2), top +12.0 ps (+13.6), flat +15.1 ps (+9.5) | 022, 133, 208 |
| Hold at FF | slack >= 0 | tile +10.7 ps (+9.6), top +9.8 ps (+10.2), flat +6.9 ps (+10.3) | 022, 133, 208 |
| Scan shift at 100 MHz, setup | slack >= 0 | tile +4,765 ps, top +215.6 ps (+124.9), flat +236.3 ps (+148.0) | 022, 133, 208 |
| Scan shift through every chain | all chains shift | 4 tile and 21 top chains | 133 |
| No flat path breaks a port budget | 0 port bits | 0 in both modes at both corners; thinnest 9.7 ps inside (pr_data[18] of u_tile_nw) and 33.9 ps outside | 208 |
| One tile GDS serves all four placements | one GDS | one GDS placed R0, MX, MY, MY; DRC and LVS pass at the top | 133 |
| Frame: 3 colours of 16 V-cycles | <= 2,000,000 cycles (2 ms) | 1,872,582 cycles (1.87 ms), unchanged | 133 |
| Lowest mode left after 16 V-cycles | <= 1% | 0.6% on the ramp | 300 |
| Halo link, lane to neighbouring lane | <= 4 cycles | 4 (RTL assertion) | 133 |
| Lane read to write-back | <= 20 cycles | 17 tile lanes, 18 top lane (RTL assertions) | 133 |
| Tile outline | 26,950 to 26,977 um² | 258.606 x 104.220 um, 26,952 um² | 022 |
| Top outline | 201,250 to 201,460 um² | 801.900 x 251.100 um, 201,357 um² | 133 |
| Plain channels between tiles | <= 12 um | 11.856 to 11.874 um | 133 |
| SLVT share of cells | <= 32% | tile 8.8% (6.3%), top 9.0% (12.3%) | 022, 133 |
| Layers | tile M1-M6, top to M7, power M8-M9 | as specified | 133 |
| Static IR drop, sign-off | 1.0% tile, 2.0% top | tile 0.22% (0.23%); top 1.20% on VDD at u_tile_nw and 1.08% on VSS at u_tile_se (1.20% and 1.07%) | 022, 133 |
| Static IR drop, own check under every placement | 3% in all, 2% in the top's grid | 0.951% in all, 0.669% in the top's grid, at the sign-off power | 133 |
| Cells per tile (LANES = 2) | ceiling 50,000 | 41,264 synthesized | 022 |
| Cells of the top's own logic | ceiling 95,000 | 42,116 synthesized | 133 |
| Testbench, coverage | 90% lines and branches | 12 runs pass at both levels; top 100% lines and branches, tile 99.8% and 99.7% | 022, 133 |
| Mutants | 85% of all, 70% of control logic | tile 93.3% and 90%, top 96.7% and 80% | 022, 133 |

## Status

Both levels are signed off on release 1.3.1: the tile (SIGNOFF PASS, run 022)
and the top (SIGNOFF PASS, run 133). `tb/pending` is empty. Both power targets
are met, flat timing passes in both modes at both corners with no port bit
over budget (run 208), and every project check passed and failed on its bad
input in the clean `make signoff` of commit 27c6f1a. Continuous integration
passed at that commit in 853 s.

Closed in release 1.3.1 (`doc/design_review.rst`, section 7):
- Configuration pending holds from an update that sends a set until a status
  word loaded after the core took it has arrived (`make check-ring-pending`,
  and `check-ring-pending-late` with late synchronizers).
- An update that changes no field sends nothing, and the host's rule for the
  frame that carries a set covers sets written during a frame
  (`make check-ring-reread`, `doc/interface.rst`, section 4.4).
- The status crossing follows the core reset alone, so the first read after
  a ring reset shows the core's status (`make check-ring-reset-status`).
- The status source loads its held word only out of reset
  (`make check-status-hold`).
- cps_tile stores every pr\_ beat that pr_ready takes: its port register runs
  on the free clock (`make check-tile-early-beat`).
- The documents' false or missing port rules and figures: interface sections
  2 to 8, top 1.4 and 4, tile 7, 8 and 14, coarse 9, index 2 to 5 and 9, and
  integration 5.1 and 7.3.
- `make test` runs the sign-off command's coverage check at both levels, in
  continuous integration.

Closed after release 1.3.1: frames on the configuration's reset defaults,
after both resets and after a ring reset alone, are tested at the ports and
compared with the reference model (`make check-ring-defaults`, and
`check-ring-defaults-netlist` on the routed netlists).

Open: nothing in `tb/pending`.

Known weaknesses:
- The top's skew is 49.9 ps (44.4 ps in release 1.3). Its cause in release
  1.2 (79.3 ps), the registers of clockgate$_509 spread over 230 um and a
  detoured root net, is not fixed in the flow (review row H1).
- Hold buffers are 4,558 in the tile and 6,211 at the top. Most pad scan hops
  between gates, since the chains are stitched by place before the tree;
  stitching by gate would save about 6,200 (review row H2, not done).
- Flat hold at FF is +6.9 ps (+10.3 in release 1.3), on ph_ready into the
  phase unit, and the thinnest port figure is the tile's side of
  pr_data[18] of u_tile_nw, 9.7 ps inside its budget; why that bit lost most
  was not traced. Top setup is +12.0 ps and top hold +9.8 ps.
- The sign-off command's mutant check counts top survivor 92, which inverts
  valid at the ring's status end. Only the pending check with late
  synchronizers catches it, because with two-edge synchronizers its two
  ring periods cover every gap tried; the late variant forces signals by
  their RTL names and runs on the RTL only. The check also counts tile
  survivor 103, which only the gating check's SRAM bound catches.
- The status crossing check covers core resets alone; ring resets of that
  crossing are left to the ring checks and the top-level bench. Its count of
  wrong captures on release 1.3 (82 of 400 resets, 147 with any fault) was
  measured at one clock relation.
- The host's rule for the first frame of a set needs reads closer together
  than the shortest frame (24,696 cycles), and concludes nothing for a write
  whose update changes no field.
- The reset-defaults check solves one case (seam) in colour 0 only, releases
  the ring before the core, and was seen to fail on one bad input, the
  one-line fault of REG1's reset value; its netlist variant ran on the
  routed netlists but not on a patched one.
- The configuration bounds and the age of a status snapshot
  (`doc/interface.rst`, section 4.4) are derived from the synchronizers'
  edges (`doc/top.rst`, section 4.2), not measured at their worst.
- On VSS at u_tile_se the V6, M7 and M8/M9 parts each took more than the
  grid plan gave them in release 1.3; the split was not taken again.
- The gating check counts the RTL's gates on the RTL only; the 447 and 509
  gates that synthesis puts in are covered by the bench and the equivalence
  check, not by an edge count on the netlist. Its SRAM bounds are checked
  on one workload only, and a count below the model passes.
- The halo relay's gate stays open through load, commit, divide and emit
  (about 0.09 mW, review row G5).
- The top's ir split of the level-3 SRAM of run 132 does not close within
  the script's tolerance, and is given for release 1.2 only.

## Build and test

The test command, which continuous integration runs, is

    make -j 8 test

It runs the model's tests, the sign-off command's design, bench, coverage and
mutant checks at both levels, the four-state reset check, the level-3 mean check,
the configuration ring checks, the status crossing check under core resets, the
tile's early pr\_ beat check, the gating check and the workload with the SRAMs
ungated,
the tile flow through placement with the floorplan check and the equivalence
of the placed netlist with the RTL, and the early sign-off of the placed tile
and of the placed top, side by side at pinned core counts. Each part writes
its log to `build/test`.

    make signoff

rebuilds both levels to GDS, runs the sign-off command on the tile and then
on the top beside the project's checks: flat timing, the targets outside
sign-off, the four-state reset checks of the RTL and the routed netlist, the
level-3 mean check, the proofs of the pass_running and idle_step mutants, the
gating checks with their SRAM access bounds, the workload with the SRAMs
ungated, the configuration ring, status crossing and early pr\_ beat checks on
the RTL and the routed netlists, and the scan shift and functional-scan
checks, each also on the bad input that must fail it. The drop under every
tile placement follows the top's sign-off, whose power table it loads. It
runs outside CI.

    make ir-breakdown image-ir-top IR_RUN_NUMBER=NNN

split the sign-off run's drop at the worst tile of each rail and draw its drop
map into `runs/img`.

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
