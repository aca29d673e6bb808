#!/usr/bin/env python3
# ============================================================================
# design_json.py : design file of the patched source copy
# ============================================================================
"""Writes the design file of a patched copy: every source, bench file and
data folder is named under the copy's root, relative to the project."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    root = pathlib.PurePosixPath(options.root)
    design = json.load(open(options.design))

    def moved(paths):
        result = [str(root / path) for path in paths]
        for path in result:
            if not pathlib.Path(path).exists():
                raise SystemExit(f"{path} is not in the patched copy")
        return result

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = moved(bench[key])
        # The bench runs from the project's root, so each run names the
        # copy's vectors
        bench["plusargs"] = [f"{args} +vectors={root / 'tb/vectors'}" for args in bench.get("plusargs", [])]
    json.dump(design, open(options.out, "w"), indent=2)
    open(options.out, "a").write("\n")


if __name__ == "__main__":
    main()
