#!/usr/bin/env python3
# ============================================================================
# check_eco.py
# Check of an ECO report at one mended pin
# ============================================================================

import argparse
import sys


def read_report(path):
    pins = {}
    totals = {}
    result = None
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "pin" and len(fields) == 8:
                _, pin, mode, corner, check, before, _, after = fields
                pins[(pin, mode, corner, check)] = (before, after)
            elif fields[0] == "result":
                result = " ".join(fields[1:])
            elif len(fields) == 3 and fields[0] in ("cells", "routing", "antenna"):
                totals[" ".join(fields[:2])] = int(fields[2])
    return result, pins, totals


def main():
    parser = argparse.ArgumentParser(description="ECO report check at one pin")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    try:
        result, pins, totals = read_report(args.report)
    except OSError as error:
        print(f"FAIL eco: cannot read the report: {error}")
        return 1

    failures = []
    missed_before = False
    for mode in args.modes:
        for corner in args.corners:
            key = (args.pin, mode, corner, "hold")
            if key not in pins:
                failures.append(f"no hold slack of {args.pin} in mode {mode} at corner {corner}")
                continue
            before, after = pins[key]
            try:
                before, after = float(before), float(after)
            except ValueError:
                failures.append(f"no timed hold path to {args.pin} in mode {mode} at corner {corner}")
                continue
            print(f"eco: {args.pin} {mode} {corner} hold {before:+.3f} -> {after:+.3f} ns")
            missed_before |= before < 0.0
            if after < 0.0:
                failures.append(f"{args.pin} misses hold by {-after:.3f} ns in mode {mode} at corner {corner}")
    if not missed_before:
        failures.append(f"{args.pin} met hold before the stage, so the case tests nothing")
    for name in ("cells changed", "routing faults", "antenna faults"):
        if name not in totals:
            failures.append(f"no line '{name}' in the report")
    if totals.get("cells changed", 0) < 1:
        failures.append("the stage changed no cell")
    if totals.get("routing faults", 0) or totals.get("antenna faults", 0):
        failures.append("routing or antenna faults are left")
    if result != "changed":
        failures.append(f"the report's result is '{result}'")

    for failure in failures:
        print(f"FAIL eco: {failure}")
    if failures:
        return 1
    print(f"eco: {args.pin} mended with {totals['cells changed']} changed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
