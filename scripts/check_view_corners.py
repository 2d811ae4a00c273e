#!/usr/bin/env python3
# ============================================================================
# check_view_corners.py
# Same cell, pins and arcs in every corner's view
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Unreadable(Exception):
    pass


def read_view(path):
    """Cell name, area and the arcs of every pin of a timing view."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    stack, cell, area, pins, arc = [], None, None, {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                cell = name
            elif kind == "pin" and cell:
                pins.setdefault(name, set())
            elif kind == "timing":
                arc = {}
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            key, value = attribute.groups()
            kind, name = stack[-1]
            if kind == "cell" and key == "area":
                area = value
            elif kind == "timing" and arc is not None and key in ("related_pin", "timing_type", "timing_sense"):
                arc[key] = value
            continue
        for _ in range(line.count("}")):
            if not stack:
                raise Unreadable(f"{path}:{number}: unbalanced brace")
            kind, _name = stack.pop()
            if kind == "timing":
                owner = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                if owner is None:
                    raise Unreadable(f"{path}:{number}: timing group outside a pin")
                pins[owner].add((arc.get("related_pin", ""), arc.get("timing_type", "combinational"),
                                 arc.get("timing_sense", "")))
                arc = None
    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open")
    if cell is None or area is None or not pins:
        raise Unreadable(f"{path}: no cell, area or pins")
    return cell, area, pins


def compare(reference, other, names):
    problems = []
    if reference[0] != other[0]:
        problems.append(f"cell {other[0]} against {reference[0]}")
    if reference[1] != other[1]:
        problems.append(f"area {other[1]} against {reference[1]}")
    reference_pins, other_pins = reference[2], other[2]
    for pin in sorted(set(reference_pins) ^ set(other_pins)):
        problems.append(f"pin {pin} only in {names[0] if pin in reference_pins else names[1]}")
    for pin in sorted(set(reference_pins) & set(other_pins)):
        missing = reference_pins[pin] - other_pins[pin]
        extra = other_pins[pin] - reference_pins[pin]
        if missing or extra:
            problems.append(f"pin {pin}: {len(missing)} arcs only in {names[0]}, {len(extra)} only in {names[1]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare a level's timing views across corners")
    parser.add_argument("--folder", type=Path, required=True, help="the level's lib folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    sets = [f"{arguments.level}_{mode}_CORNER.lib" for mode in arguments.modes] + [f"{arguments.level}_CORNER.lib"]
    lines, failed = [], False
    try:
        for pattern in sets:
            views = [(corner, read_view(arguments.folder / pattern.replace("CORNER", corner)))
                     for corner in arguments.corners]
            reference_corner, reference = views[0]
            arcs = sum(len(arcs) for arcs in reference[2].values())
            for corner, view in views[1:]:
                names = (pattern.replace("CORNER", reference_corner), pattern.replace("CORNER", corner))
                problems = compare(reference, view, names)
                failed |= bool(problems)
                verdict = "PASS" if not problems else "FAIL"
                lines.append(f"{verdict} {names[1]} against {names[0]}: {len(view[2])} pins, "
                             f"{sum(len(a) for a in view[2].values())} arcs, area {view[1]}")
                lines += [f"     {problem}" for problem in problems[:20]]
                if len(problems) > 20:
                    lines.append(f"     and {len(problems) - 20} more")
            lines.append(f"     {pattern.replace('CORNER', reference_corner)}: {len(reference[2])} pins, {arcs} arcs")
    except Unreadable as error:
        lines.append(f"FAIL {error}")
        failed = True
    lines.append(f"view corners {arguments.level}: {'FAIL' if failed else 'PASS'}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "view corners"))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
