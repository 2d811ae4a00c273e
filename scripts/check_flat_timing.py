#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py
# Judge flat setup and hold of every mode and corner
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = ("u_tone0", "u_tone1", "u_tone2", "u_tone3")


class Unreadable(Exception):
    pass


def read_summary(path):
    if not path.exists():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: ends early")
    header = re.fullmatch(r"mode (\w+) corner (\w+)", lines[0])
    if not header:
        raise Unreadable(f"{path}: no mode and corner")
    result = {"mode": header.group(1), "corner": header.group(2), "partitions": {}, "references": {},
              "ports": {}}
    for line in lines[1:-1]:
        match = re.fullmatch(r"annotation unannotated (\d+) floating (\d+) partial (\d+)", line)
        if match:
            result["annotation"] = tuple(int(group) for group in match.groups())
            continue
        match = re.fullmatch(r"registers partitions (\d+) top (\d+)", line)
        if match:
            result["registers"] = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.fullmatch(r"reference (\S+) mean (-?[\d.]+) registers (\d+) source (-?[\d.]+) (-?[\d.]+)", line)
        if match:
            result["references"][match.group(1)] = (float(match.group(2)), int(match.group(3)))
            continue
        match = re.fullmatch(r"port (setup|hold) (\S+) (?:(-?[\d.]+) (\S+)|none)", line)
        if match:
            value = None if match.group(3) is None else (float(match.group(3)), match.group(4))
            result["ports"][(match.group(1), match.group(2))] = value
            continue
        match = re.fullmatch(r"(setup|hold) (internal|port) worst (-?[\d.]+) tns (-?[\d.]+) failing (\d+)", line)
        if match:
            result[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)),
                                                        int(match.group(5)))
            continue
        match = re.fullmatch(r"(setup|hold) (u_tone\d) (-?[\d.]+|none)", line)
        if match:
            value = None if match.group(3) == "none" else float(match.group(3))
            result["partitions"][(match.group(1), match.group(2))] = value
            continue
        raise Unreadable(f"{path}: unparsed line '{line}'")
    for key in ("annotation", "registers", ("setup", "internal"), ("hold", "internal"),
                ("setup", "port"), ("hold", "port")):
        if key not in result:
            raise Unreadable(f"{path}: no {' '.join(key) if isinstance(key, tuple) else key} line")
    if not result["references"]:
        raise Unreadable(f"{path}: no port reference")
    if not any(value is not None for value in result["ports"].values()):
        raise Unreadable(f"{path}: no timed port")
    return result


def judge(result):
    name = f"{result['mode']}/{result['corner']}"
    failures = []
    unannotated, _, partial = result["annotation"]
    if unannotated or partial:
        failures.append(f"{name}: {unannotated} loaded drivers without parasitics, {partial} partly without")
    inside, top = result["registers"]
    if inside == 0 or top == 0:
        failures.append(f"{name}: registers in partitions {inside}, at the top {top}")
    for kind in ("setup", "hold"):
        worst, total, failing = result[(kind, "internal")]
        if worst < 0:
            failures.append(f"{name}: {kind} worst {worst:.3f} ns, tns {total:.3f} ns, {failing} endpoints")
        for partition in PARTITIONS:
            slack = result["partitions"].get((kind, partition))
            if slack is None:
                failures.append(f"{name}: no {kind} path into {partition}")
    for clock, (mean, count) in sorted(result["references"].items()):
        if count == 0:
            failures.append(f"{name}: no register of the block on {clock}")
    for (kind, port), value in sorted(result["ports"].items()):
        if value is not None and value[0] < 0:
            failures.append(f"{name}: port {kind} {port} {value[0]:.3f} ns to {value[1]}, "
                            f"against the block's mean clock arrival")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    lines = []
    failed = False
    if arguments.label:
        lines.append(arguments.label)
    lines.append(f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'failing':>8} "
                 f"{'port setup':>10} {'port hold':>10} {'failing':>8}")
    notes = []
    for path in arguments.summaries:
        try:
            result = read_summary(path)
        except Unreadable as error:
            lines.append(f"FAIL {error}")
            failed = True
            continue
        setup, hold = result[("setup", "internal")], result[("hold", "internal")]
        port_setup, port_hold = result[("setup", "port")], result[("hold", "port")]
        lines.append(f"{result['mode']:6} {result['corner']:6} {setup[0]:8.3f} {hold[0]:8.3f} "
                     f"{setup[2] + hold[2]:8d} {port_setup[0]:10.3f} {port_hold[0]:10.3f} "
                     f"{port_setup[2] + port_hold[2]:8d}")
        for failure in judge(result):
            lines.append(f"FAIL {failure}")
            failed = True
        for clock, (mean, count) in sorted(result["references"].items()):
            notes.append(f"reference {result['mode']}/{result['corner']} {clock}: "
                         f"mean {mean:.3f} ns over {count} registers of the block")
    lines.extend(notes)
    lines.append("flat timing: FAIL" if failed else "flat timing: PASS")

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
