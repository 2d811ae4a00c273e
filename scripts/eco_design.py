#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design file of an ECO's patched copy
# ============================================================================

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--copy", required=True, help="patched copy, relative to the project's root")
parser.add_argument("--run", action="append", default=[], help="testbench run that the patch adds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
root = pathlib.Path(args.design).resolve().parent
copy = pathlib.PurePosixPath(args.copy)


# A path of the design moves to the copy, which must hold it.
def moved(path):
    target = copy / path
    if not (root / target).exists():
        raise SystemExit(f"eco_design: {target} is missing from the patched copy")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# The bench reads its cases from the copy.
cases = f"+cases={moved('tests/cases')}"
bench["plusargs"] = [f"{plusarg} {cases}" for plusarg in bench["plusargs"]]
# A run that the patch adds must have its case in the copy. It is not a
# run of the design's bench, which has the most runs that sign-off takes,
# and stands as an extra bench in the configuration.
for run in args.run:
    if not (root / copy / "tests" / "cases" / f"{run}.ops.hex").exists():
        raise SystemExit(f"eco_design: the patched copy has no case for the run {run}")

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
