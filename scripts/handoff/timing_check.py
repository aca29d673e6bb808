#!/usr/bin/env python3
# ============================================================================
# timing_check.py : plain-SDC sessions against the sign-off slack
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import sys

SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHECKS = {"setup": "max", "hold": "min"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def signoff_report(patterns, design, layout, name=None):
    # The latest report of the sign-off command that names this DEF by its
    # checksum, wherever the DEF lay when it was judged. The configuration's
    # name may differ from the design's (cps_top_eco signs off cps_top).
    digest = sha256(layout)
    found = None
    for pattern in patterns:
        for path in glob.glob(pattern):
            try:
                report = json.load(open(path))
            except (OSError, ValueError):
                continue
            if report.get("name") != (name or design):
                continue
            inputs = report.get("inputs", {})
            if not any(name.endswith(f"{design}.def") and value == digest for name, value in inputs.items()):
                continue
            if found is None or os.path.getmtime(path) > os.path.getmtime(found[0]):
                found = (path, report)
    return found


def worst_path(path):
    # Start, end and slack of the path with the least slack in a report_checks file
    if not os.path.isfile(path):
        return None
    worst = None
    start = end = None
    for line in open(path):
        match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
        if match:
            if match.group(1) == "Startpoint":
                start = match.group(2)
            else:
                end = match.group(2)
            continue
        match = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start and end:
            slack = float(match.group(1))
            if worst is None or slack < worst[2]:
                worst = (start, end, slack)
            start = end = None
    return worst


def session_figures(folder):
    # Worst slack in ps from the session's log, None where a figure is missing
    figures = {}
    log = os.path.join(folder, "timing.log")
    if os.path.isfile(log):
        for line in open(log):
            match = re.match(r"^worst (setup|hold) (-?[\d.]+) ps$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="patterns of the sign-off command's reports")
    parser.add_argument("--database", nargs=2, action="append", required=True, metavar=("DESIGN", "DEF"))
    parser.add_argument("--session", nargs=4, action="append", required=True,
                        metavar=("DESIGN", "MODE", "CORNER", "FOLDER"), help="held to the limit")
    parser.add_argument("--router", nargs=4, action="append", default=[],
                        metavar=("DESIGN", "MODE", "CORNER", "FOLDER"), help="listed beside it")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--name", nargs=2, action="append", default=[], metavar=("DESIGN", "CONFIGURATION"),
                        help="name of the sign-off configuration that judged a design, if not the design's")
    arguments = parser.parse_args()

    failures = []
    sources = {}
    for design, layout in arguments.database:
        found = signoff_report(arguments.reports, design, layout, dict(arguments.name).get(design))
        sources[design] = found
        if found is None:
            failures.append(f"{design}: no sign-off report names {layout} by its checksum")

    routers = {tuple(entry[:3]): session_figures(entry[3]) for entry in arguments.router}
    rows = []
    for design, mode, corner, folder in arguments.session:
        found = sources.get(design)
        figures = session_figures(folder)
        for check, side in CHECKS.items():
            label = f"{design} {mode} {corner} {check}"
            signoff = None
            signoff_path = None
            if found:
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                value = found[1].get("figures", {}).get(key)
                signoff = None if value is None else value * 1000.0
                timing = os.path.join(os.path.dirname(found[0]), "timing", mode, SIGNOFF_CORNERS[corner])
                signoff_path = worst_path(os.path.join(timing, f"{check}.rpt"))
            session = figures.get(check)
            session_path = worst_path(os.path.join(folder, f"{check}.rpt"))

            if signoff is None:
                failures.append(f"{label}: no sign-off figure")
            if session is None:
                failures.append(f"{label}: no figure in {folder}/timing.log")
            if signoff_path is None or session_path is None:
                failures.append(f"{label}: worst path missing from the "
                                f"{'sign-off' if signoff_path is None else 'session'} report")
            difference = None
            if signoff is not None and session is not None:
                difference = session - signoff
                if abs(difference) > arguments.limit_ps:
                    failures.append(f"{label}: {session:.3f} ps against {signoff:.3f} ps at sign-off, "
                                    f"{difference:+.3f} ps")
            router = routers.get((design, mode, corner))
            if router is not None and check not in router:
                failures.append(f"{label}: no figure in the router's session")
            router_text = "-" if router is None else f"{router[check]:.3f}" if check in router else "missing"
            router_difference = (f"{router[check] - signoff:+.3f}" if router and check in router and signoff is not None
                                 else "-")
            same = None
            if signoff_path and session_path:
                same = signoff_path[:2] == session_path[:2]
                if not same:
                    failures.append(f"{label}: worst path {session_path[0]} -> {session_path[1]}, "
                                    f"at sign-off {signoff_path[0]} -> {signoff_path[1]}")
            rows.append((design, mode, corner, check,
                         "missing" if signoff is None else f"{signoff:.3f}",
                         "missing" if session is None else f"{session:.3f}",
                         "-" if difference is None else f"{difference:+.3f}",
                         router_text, router_difference,
                         {True: "same", False: "other", None: "missing"}[same],
                         f"{session_path[0]} -> {session_path[1]}" if session_path else "missing"))

    header = ("Level", "Mode", "Corner", "Check", "Sign-off", "OpenROAD", "Difference", "Router", "Difference",
              "Path", "Worst path")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.out, "w") as handle:
        handle.write(f"# {os.path.basename(arguments.out)}, generated by make handoff (scripts/handoff/timing_check.py)\n")
        handle.write("# Worst slack in ps of the sign-off command and of the hand-off netlist, SPEF and plain SDC,\n")
        handle.write("# one corner a session, in OpenROAD and in the router. The OpenROAD figures and the worst\n")
        handle.write(f"# paths are held to the sign-off command's. Limit {arguments.limit_ps:g} ps.\n")
        for design, layout in arguments.database:
            found = sources[design]
            where = f"{found[0]} (SIGNOFF {found[1].get('verdict')})" if found else "no report"
            handle.write(f"# {design:<9} sign-off figures from {where}\n")
        handle.write("\n" + rule + "\n")
        handle.write("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n\n")
        spread = [abs(float(row[8])) for row in rows if row[8] not in ("-", "missing")]
        if spread:
            handle.write(f"The router's figures lie within {max(spread):.3f} ps of sign-off and are not held to the limit.\n")
        for failure in failures:
            handle.write(f"FAIL  {failure}\n")
        if failures:
            handle.write(f"SDC-TIMING FAIL: {len(failures)} findings\n")
        else:
            handle.write(f"SDC-TIMING PASS: {len(rows)} figures within {arguments.limit_ps:g} ps of sign-off, "
                         "same worst paths\n")
    print(open(arguments.out).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
