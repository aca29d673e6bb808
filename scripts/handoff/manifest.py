#!/usr/bin/env python3
# ============================================================================
# manifest.py : README and manifest of the hand-off folder
# ============================================================================

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

LEVELS = {"tile": "cps_tile", "top": "cps_top"}
CORNERS = ("slow", "typical", "fast")

# Databases behind each file, first match wins
SOURCES = (
    ("gds/cps_top.gds", ("cps_tile", "cps_top")),
    ("lib/cps_top_*", ("cps_tile", "cps_top")),
    ("*cps_top*", ("cps_top",)),
    ("*cps_tile*", ("cps_tile",)),
    ("*", ("cps_tile", "cps_top")),
)


# ----------------------------------------------------------------------------
# Runs and commit
# ----------------------------------------------------------------------------
def signoff_runs(index):
    # The latest sign-off row of each level in the run index
    runs = {}
    for line in open(index):
        match = re.match(r"^(\d{3})\s+(tile|top)\s+sign-off\s", line)
        if match:
            run, level = match.groups()
            runs[LEVELS[level]] = max(runs.get(LEVELS[level], run), run)
    return runs


def signoff_judgement(pattern, design, layout, gds, name=None):
    # The latest whole sign-off run whose report names this DEF by its
    # checksum judged this layout. Runs with --only or --early are partial.
    # The configuration's name may differ from the design's (cps_top_eco).
    digest = sha256(layout)
    found = None
    for path in glob.glob(pattern):
        report = json.load(open(path))
        if report.get("name") != (name or design) or report.get("verdict") in (None, "PARTIAL"):
            continue
        if report.get("inputs", {}).get(layout) != digest:
            continue
        if found is None or os.path.getmtime(path) > os.path.getmtime(found[1]):
            same_gds = report["inputs"].get(gds) == sha256(gds)
            found = (report["verdict"], path, same_gds)
    return found


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def made_by(path):
    # Commit of each file or folder when its rule last ran, latest line wins
    commits = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            commits[words[0]] = words[1]
    return commits


def file_commit(name, commits):
    if name in commits:
        return commits[name]
    folders = [folder for folder in commits if folder.endswith("/") and name.startswith(folder)]
    return commits[max(folders, key=len)] if folders else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Figures for the README
# ----------------------------------------------------------------------------
def liberty_corner(path):
    text = open(path).read(4096)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"{path}: no nominal voltage or temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def flat_summary(path):
    figures = {}
    for line in open(path):
        match = re.match(r"^(.*?)\s{2,}(\S+)$", line.rstrip())
        if match:
            figures[match.group(1).strip()] = match.group(2)
    for key in ("setup wns ps", "hold wns ps", "port bits over budget"):
        if key not in figures:
            sys.exit(f"{path}: no '{key}'")
    return figures


def sdc_check(path):
    # The table of the plain-SDC check, which must have passed, and its limit
    lines = open(path).read().splitlines()
    if not any(line.startswith("SDC-TIMING PASS") for line in lines):
        sys.exit(f"{path}: no passing verdict")
    limit = next((re.search(r"Limit (\S+) ps", line) for line in lines if "Limit " in line), None)
    if not limit:
        sys.exit(f"{path}: no limit")
    rules = [number for number, line in enumerate(lines) if re.match(r"^=+(  =+)+$", line)]
    if len(rules) != 3:
        sys.exit(f"{path}: no table")
    rows = [line.split()[:9] for line in lines[rules[1] + 1:rules[2]]]
    return (table(("Level", "Mode", "Corner", "Check", "Sign-off", "OpenROAD", "Difference", "Router", "Difference"),
                  rows),
            f"{float(limit.group(1)):g} ps")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def readme(out, runs, judgements, revision):
    corners = [(corner, *liberty_corner(os.path.join(out, "lib", f"cps_tile_{corner}.lib"))) for corner in CORNERS]
    timing = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            now = flat_summary(os.path.join(out, "timing", f"summary_{mode}_{corner}.txt"))
            before = flat_summary(os.path.join(out, "budget", "version1", f"summary_{mode}_{corner}.txt"))
            timing.append((f"{mode}, {corner}", now["setup wns ps"], now["hold wns ps"],
                           before["port bits over budget"], now["port bits over budget"]))

    status = []
    for design in ("cps_tile", "cps_top"):
        judgement = judgements[design]
        if judgement is None:
            text = (f"No whole sign-off run judged the layout of {design} handed off here, so its views are "
                    f"not those of run {runs[design]} and must be taken as not signed off.")
        elif judgement[0] != "PASS":
            text = (f"The views of {design} come from a layout that has not passed sign-off. Its last whole "
                    f"sign-off run ended in SIGNOFF {judgement[0]}.")
        else:
            text = f"The views of {design} come from a layout that passed sign-off."
        if judgement and not judgement[2]:
            text += (" That run judged the same DEF with a GDS of other bytes, as a GDS written again has new "
                     "dates in its header.")
        status.append(textwrap.fill(text, 76))
    status_text = "\n\n".join(status)
    generated = textwrap.fill(f"Generated by make handoff (scripts/handoff/manifest.py) at commit {revision}. "
                              "Every file is a copy or an output of that run, and none is edited by hand.", 76)

    views = table(("Folder", "Content", "Made by"), [
        ("gds", "cps_tile.gds, cps_top.gds with the tile merged four times", "copies of the flow's GDS"),
        ("lef", "cps_tile.lef, cps_top.lef with its L outline", "write_abstract_lef, notch cut out"),
        ("lib", "cps_tile and cps_top at slow, typical, fast", "write_timing_model, one corner a session"),
        ("verilog", "cps_tile.v, cps_top.v and the _pg.v with supplies", "write_verilog"),
        ("spef", "cps_tile and cps_top at slow, typical, fast", "OpenROAD's extraction of the routed DEF"),
        ("sdc", "both levels, func and shift, at slow, typical, fast", "write_sdc after the committed SDC"),
        ("sdc", "timing_check.txt, plain SDC against sign-off", "OpenROAD and router sessions"),
        ("budget", "tile port budget versions 1 and 2, windows", "copies, port section, flat timing"),
        ("timing", "flat timing of both levels, both modes", "make flat-timing"),
    ])
    corner_table = table(("Corner", "Voltage (V)", "Temperature (C)"),
                         [(corner, f"{volts:.2f}", f"{celsius:.0f}") for corner, volts, celsius in corners])
    timing_table = table(("Mode, corner", "Setup WNS", "Hold WNS", "Bits over v1", "Bits over v2"), timing)
    check_table, limit = sdc_check(os.path.join(out, "sdc", "timing_check.txt"))

    text = f"""\
==========================
cps_top hand-off views
==========================

{generated}

1 Design
========

cps_top is the L-shaped top of Androsace-CPS. Its GDS holds one hardened
tile, cps_tile, placed four times. Every view comes from the routed
databases of both levels. The run index names run {runs['cps_tile']} as the tile's
latest sign-off and run {runs['cps_top']} as the top's.

{status_text}

2 Views
=======

The views are listed below. The folder work/ holds the logs and
intermediate files of the sessions, is not part of the hand-off and is not
listed in MANIFEST.txt.

{views}

3 Abstracts
===========

Each abstract blocks every layer that its level uses over its whole outline.
The top's SIZE is the bounding box, and its obstructions are cut to the L,
so the notch is free on every layer and holds no pin. The L is also given as
an OVERLAP polygon, last in OBS. The kit's technology LEF leaves its OVERLAP
layer commented out, so a reader that takes that file drops the polygon with
a warning, and the L still follows from the obstructions.

4 Corners
=========

The Liberty files are named by corner. Setup is judged at slow and hold at
fast. The corners are listed below.

{corner_table}

Each Liberty file comes from a session with that corner's libraries alone,
and the top's links the tile's file of the same corner. Both model the
functional mode, from cps_tile.sdc and cps_top.sdc less their
set_driving_cell lines. The model leaves out path exceptions that name
-through or -to, so the top's view is tighter than its SDC where such an
exception applies, as on the setup false paths to scan_out.

5 Parasitics
============

The three SPEF files of a level are the same file. The kit's extraction
rules hold one RC model, so one extraction gives the parasitics of every
corner, and no corner scaling is applied. The routed DEF is extracted by
OpenROAD's extractor with the kit's rules and via resistances, as in the
sign-off command, so that these files time as the sign-off did.

6 Constraints
=============

Each SDC file holds one level, one mode and one corner, and is named
LEVEL_MODE_CORNER.sdc. It is plain SDC that any timer reads alone, in ps
and fF. The committed SDC counts port delays from the mean clock arrival at
the registers, which depends on the corner. Each file is that SDC read on
the routed layout at its corner and written back, with every clock
propagated and every port delay given a -reference_pin, the register
nearest the mean arrival of its clock. The header of each file names that
register and both arrivals. The sessions leave the condition
(ENA) + (!ENA * SE) out of the falling clock arc of the kit's ICG cells, as
the sign-off command's timer does, because a timer that keeps it passes no
rising edge through a gate held open in shift mode.

Each file was timed with the netlist, SPEF, Liberty and LEF files of this
folder and the kit alone, in a session of its own, once in OpenROAD, the
sign-off command's timer, and once in the router. In OpenROAD the worst
slack of each check matches the sign-off command's within {limit}, on the
same path. The router's delay calculation differs slightly, and its figures
are listed for comparison only. The figures are in ps (sdc/timing_check.txt).

{check_table}

Port budget version 1 of the tile is kept as cps_tile_budget_v1.sdc and
cps_tile_shift_budget_v1.sdc. Version 2, in force, is the port section of
cps_tile.sdc and cps_tile_shift.sdc, copied as cps_tile_budget_v2.sdc and
cps_tile_shift_budget_v2.sdc. The budget files are records of the budget
and keep the committed form, so they count from the mean clock arrival
through the sign-off command's procedures. The plain SDC files hold the
same figures resolved. budget/port_windows.txt gives, for each bus,
the window of outside delays that both levels meet in these layouts and the
figure that the rebudget rule takes from it, and budget/version1/ the flat
port tables against version 1. Version 2 itself was derived from the same
measurement on the layouts of run 200 (floorplan specification, section 9).

7 Flat timing
=============

Both levels are timed together with their extracted parasitics against
version 2 (timing/), and once more against version 1 (budget/version1/).
The results are listed below, in ps.

{timing_table}

8 Manifest
==========

MANIFEST.txt lists every file outside work/ with the runs of the databases
behind it, the commit and its SHA-256 checksum.
"""
    with open(os.path.join(out, "README.txt"), "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--index", required=True, help="run index with the sign-off rows")
    parser.add_argument("--run", action="append", default=[], metavar="DESIGN=RUN", help="overrides the index")
    parser.add_argument("--commits", required=True, help="file or folder and commit, one a line, by the make rules")
    parser.add_argument("--database", nargs=3, action="append", required=True, metavar=("DESIGN", "DEF", "GDS"))
    parser.add_argument("--signoff-reports", required=True, help="pattern of the sign-off command's reports")
    parser.add_argument("--expect", nargs="+", required=True, help="files and folders that make built")
    parser.add_argument("--name", nargs=2, action="append", default=[], metavar=("DESIGN", "CONFIGURATION"),
                        help="name of the sign-off configuration that judged a design, if not the design's")
    arguments = parser.parse_args()

    runs = signoff_runs(arguments.index)
    for entry in arguments.run:
        design, run = entry.split("=")
        runs[design] = run
    for design in ("cps_tile", "cps_top"):
        if design not in runs:
            sys.exit(f"no sign-off run of {design} in {arguments.index}")
    names = dict(arguments.name)
    judgements = {design: signoff_judgement(arguments.signoff_reports, design, layout, gds, names.get(design))
                  for design, layout, gds in arguments.database}
    revision = commit()

    # Every file in the folder must come from this run's rules.
    found = set()
    for root, folders, files in os.walk(arguments.out):
        folders[:] = [folder for folder in folders if os.path.relpath(os.path.join(root, folder), arguments.out) != "work"]
        for name in files:
            found.add(os.path.relpath(os.path.join(root, name), arguments.out))
    found -= {"README.txt", "MANIFEST.txt"}
    expected = set()
    for entry in arguments.expect:
        path = os.path.join(arguments.out, entry)
        if os.path.isdir(path):
            expected |= {name for name in found if name.startswith(entry.rstrip("/") + "/")}
        elif os.path.isfile(path) and os.path.getsize(path) > 0:
            expected.add(entry)
        else:
            sys.exit(f"{path}: missing or empty")
    if found - expected:
        sys.exit(f"files that no rule made: {sorted(found - expected)}")

    commits = made_by(arguments.commits)
    unrecorded = sorted(name for name in expected if file_commit(name, commits) is None)
    if unrecorded:
        sys.exit(f"files whose commit no rule recorded: {unrecorded}")
    commits["README.txt"] = revision

    readme(arguments.out, runs, judgements, revision)

    rows = []
    for name in sorted(expected | {"README.txt"}):
        sources = next(designs for pattern, designs in SOURCES if fnmatch.fnmatch(name, pattern))
        rows.append((name, ",".join(runs[design] for design in sources), file_commit(name, commits),
                     sha256(os.path.join(arguments.out, name))))
    width = max(len(name) for name, _, _, _ in rows)
    commit_width = max(len(made) for _, _, made, _ in rows)
    with open(os.path.join(arguments.out, "MANIFEST.txt"), "w") as handle:
        handle.write("# MANIFEST.txt, generated by make handoff (scripts/handoff/manifest.py)\n")
        for design, layout, gds in arguments.database:
            handle.write(f"# {design:<9} run {runs[design]}  {layout}  sha256 {sha256(layout)}\n")
            judgement = judgements[design]
            if judgement is None:
                handle.write(f"# {'':<9} no whole sign-off run judged this DEF\n")
            else:
                verdict, report, same_gds = judgement
                handle.write(f"# {'':<9} SIGNOFF {verdict} in {report}, "
                             f"{'on this GDS' if same_gds else 'on a GDS of other bytes'}\n")
        handle.write(f"# commit at this manifest: {revision}\n")
        handle.write(f"# {'file':<{width - 2}}  {'runs':<7}  {'commit':<{commit_width}}  sha256\n")
        for name, run, made, digest in rows:
            handle.write(f"{name:<{width}}  {run:<7}  {made:<{commit_width}}  {digest}\n")
    print(f"{arguments.out}/MANIFEST.txt: {len(rows)} files, runs "
          f"{', '.join(f'{design} {run}' for design, run in sorted(runs.items()))}, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
