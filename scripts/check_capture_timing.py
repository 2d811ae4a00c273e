#!/usr/bin/env python3
# ============================================================================
# check_capture_timing.py
# Judge flat timing of the scan capture cycle
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_flat_timing import Unreadable, judge, read_summary  # noqa: E402

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk_core", "clk_sys", "ring_clk")
PATH = r"(-?[\d.]+) (\S+) (\S+) (\S+) (\S+)"


def read_capture(path, corner):
    if not path.exists():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: ends early")
    if lines[0] != f"capture corner {corner}":
        raise Unreadable(f"{path}: not the capture summary of corner {corner}")
    result = {"warnings": [], "worst": {}, "pairs": {}, "together": {}, "scan_en": {}}
    for line in lines[1:-1]:
        match = re.fullmatch(r"warning (\w+) (\d+) (\S+)", line)
        if match:
            result["warnings"].append((match.group(1), int(match.group(2)), match.group(3).replace("_", " ")))
            continue
        match = re.fullmatch(r"unconstrained (\d+)", line)
        if match:
            result["unconstrained"] = int(match.group(1))
            continue
        match = re.fullmatch(rf"worst (setup|hold) (\S+) (?:none|{PATH})", line)
        if match:
            value = None if match.group(3) is None else (float(match.group(3)), *match.group(4, 5, 6, 7))
            result["worst"][match.group(1, 2)] = value
            continue
        match = re.fullmatch(rf"(pair|together) (setup|hold) (\S+) (\S+) (?:none|{PATH} failing (\d+))", line)
        if match:
            value = None
            if match.group(5) is not None:
                value = (float(match.group(5)), *match.group(6, 7, 8, 9), int(match.group(10)))
            result["pairs" if match.group(1) == "pair" else "together"][match.group(2, 3, 4)] = value
            continue
        match = re.fullmatch(r"scan_en change (-?[\d.]+)", line)
        if match:
            result["scan_en"]["change"] = float(match.group(1))
            continue
        match = re.fullmatch(rf"scan_en (setup|hold) {PATH}", line)
        if match:
            result["scan_en"][match.group(1)] = (float(match.group(2)), *match.group(3, 4, 5, 6))
            continue
        raise Unreadable(f"{path}: unparsed line '{line}'")
    if "unconstrained" not in result:
        raise Unreadable(f"{path}: no count of unconstrained endpoints")
    for kind in ("setup", "hold"):
        for clock in CLOCKS:
            if (kind, clock) not in result["worst"]:
                raise Unreadable(f"{path}: no worst {kind} line of {clock}")
    for key in ("change", "setup", "hold"):
        if key not in result["scan_en"]:
            raise Unreadable(f"{path}: no scan_en {key} line")
    return result


def read_names(path):
    if not path.exists():
        raise Unreadable(f"{path}: missing")
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    return names


def judge_capture(corner, capture, listed, baseline):
    failures = []
    notes = []
    name = f"capture/{corner}"
    for kind in ("setup", "hold"):
        for clock in CLOCKS:
            if capture["worst"][(kind, clock)] is None:
                failures.append(f"{name}: no {kind} path captured by {clock}")
        value = capture["scan_en"][kind]
        if value[0] < 0:
            failures.append(f"{name}: scan_en {kind} {value[0]:.3f} ns at {value[4]}")
    count = capture["unconstrained"]
    if len(listed) != count:
        failures.append(f"{name}: {count} unconstrained endpoints counted, {len(listed)} listed")
    new = sorted(set(listed) - set(baseline))
    if count > len(baseline):
        failures.append(f"{name}: {count} unconstrained endpoints, {len(baseline)} expected; "
                        f"new: {' '.join(new) if new else 'none by name'}")
    elif new:
        notes.append(f"note {name}: unconstrained endpoints not in the expected list: {' '.join(new)}")
    for kind, number, what in capture["warnings"]:
        notes.append(f"note {name}: check_setup {kind}: {number} {what}")
    return failures, notes


def path_text(value):
    if value is None:
        return "none"
    slack, launch, capture, start, end = value[:5]
    return f"{slack:8.3f}  {launch} -> {capture}  {start} -> {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of CORNER.txt, CORNER.capture, CORNER.unconstrained")
    parser.add_argument("--baseline", type=Path, required=True, help="expected unconstrained endpoints")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    failures = []
    try:
        baseline = read_names(arguments.baseline)
    except Unreadable as error:
        failures.append(f"FAIL {error}")
        baseline = None

    table = [f"{'corner':6} {'setup':>8} {'hold':>8} {'port setup':>10} {'port hold':>10} "
             f"{'failing':>8} {'unconstr.':>9}"]
    paths = []
    crossings = []
    notes = []
    for corner in arguments.corners:
        folder = arguments.folder
        try:
            summary = read_summary(folder / f"{corner}.txt")
            if (summary["mode"], summary["corner"]) != ("capture", corner):
                raise Unreadable(f"{folder / f'{corner}.txt'}: mode {summary['mode']} corner {summary['corner']}")
            capture = read_capture(folder / f"{corner}.capture", corner)
            listed = read_names(folder / f"{corner}.unconstrained")
        except Unreadable as error:
            failures.append(f"FAIL {error}")
            continue
        setup, hold = summary[("setup", "internal")], summary[("hold", "internal")]
        port_setup, port_hold = summary[("setup", "port")], summary[("hold", "port")]
        table.append(f"{corner:6} {setup[0]:8.3f} {hold[0]:8.3f} {port_setup[0]:10.3f} {port_hold[0]:10.3f} "
                     f"{setup[2] + hold[2] + port_setup[2] + port_hold[2]:8d} {capture['unconstrained']:9d}")
        failures.extend(f"FAIL {failure}" for failure in judge(summary))
        if baseline is not None:
            corner_failures, corner_notes = judge_capture(corner, capture, listed, baseline)
            failures.extend(f"FAIL {failure}" for failure in corner_failures)
            notes.extend(corner_notes)
        for kind in ("setup", "hold"):
            for clock in CLOCKS:
                paths.append(f"{corner:6} {kind:5} {clock:8} {path_text(capture['worst'][(kind, clock)])}")
        pairs = [(key, "timed", value) for key, value in capture["pairs"].items()]
        pairs += [(key, "together", value) for key, value in capture["together"].items()]
        for (kind, source, target), how, value in sorted(pairs, key=lambda item: (item[0][1], item[0][2], item[1])):
            failing = "" if value is None else f"  failing {value[5]}"
            crossings.append(f"{corner:6} {source:8} -> {target:8} {kind:5} {how:8} "
                             f"{'none' if value is None else f'{value[0]:8.3f}'}{failing}")
        scan_en = capture["scan_en"]
        change, setup_slack, hold_slack = scan_en["change"], scan_en["setup"][0], scan_en["hold"][0]
        notes.append(f"scan_en {corner}: changed {change:.1f} ns after the rising edge, setup {setup_slack:.3f} ns "
                     f"at {scan_en['setup'][4]}, hold {hold_slack:.3f} ns at {scan_en['hold'][4]}, so it may "
                     f"change from {change - hold_slack:.3f} to {change + setup_slack:.3f} ns")
        for clock, (mean, count) in sorted(summary["references"].items()):
            notes.append(f"reference {corner} {clock}: mean {mean:.3f} ns over {count} registers of the block")

    lines = ([arguments.label] if arguments.label else []) + table + failures
    lines.append("worst path of each capture clock")
    lines.extend(paths)
    lines.append("crossings: as timed, and hold if both clocks pulsed together (not judged)")
    lines.extend(crossings)
    lines.extend(notes)
    failed = bool(failures)
    lines.append("capture timing: FAIL" if failed else "capture timing: PASS")

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
