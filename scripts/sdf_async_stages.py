#!/usr/bin/env python3
# ============================================================================
# sdf_async_stages.py
# SDF without data checks at synchronizer first stages
# ============================================================================

import argparse
import re
import sys

# The first stage of every synchronizer samples a signal of another clock,
# and that of a reset synchronizer a reset release, so their setup and hold
# checks, and the recovery and removal checks of the reset synchronizers,
# fail by design. In simulation a failed check turns the flop's output
# unknown, which real silicon resolves within the stage's cycle. Width
# checks and every other flop's checks stay.
FIRST_STAGE = re.compile(r"(^|[/.])u_sync[^/]*/stage\[0\]")
RESET_STAGE = re.compile(r"rst")
DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s")
RESET_CHECK = re.compile(r"^\s*\((RECOVERY|REMOVAL|RECREM)\s")

# Stages that a settling model replaces keep their setup and hold checks,
# which give the model its window.
CELLTYPE = re.compile(r'^(\s*\(CELLTYPE\s+)"[^"]*"(\)\s*)$')
PORT = r"(?:\([^()]*\)|\S+)"
HOLD = re.compile(r"^(\s*\(HOLD\s+" + PORT + r"\s+" + PORT + r"\s+\()([^()]*)(\)\)\s*)$")
TRIPLE_MAX = re.compile(r"\(([-0-9.]*):[-0-9.]*:([-0-9.]+)\)")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)/(\w+)\s+(\S+)/(\w+)\s+(.*)\)\s*$")
IOPATH_CLK_Q = re.compile(r"^\s*\(IOPATH\s+(?:\(posedge\s+)?CLK\)?\s+Q\s+(.*)\)\s*$")
SETUP = re.compile(r"^\s*\(SETUP\s+" + PORT + r"\s+" + PORT + r"\s+(\([^()]*\))\)\s*$")


def largest(values):
    """Largest maximum of the SDF triples in a text."""
    found = [float(match.group(2)) for match in TRIPLE_MAX.finditer(values)]
    if not found:
        raise ValueError(f"no delay in '{values.strip()}'")
    return max(found)


def read_settle(path):
    names = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            names.append(line.split()[0])
    return names


def settle_cells(lines, names, cell, margin):
    """Checks kept, with holds of at least 0, and the model's cell type at
    the settling stages. Returns the lines and a report."""
    wanted = set(names)
    starts = [index for index, line in enumerate(lines) if re.match(r"\s*\(CELL\b", line)]
    blocks = {}
    for position, start in enumerate(starts):
        end = starts[position + 1] if position + 1 < len(starts) else len(lines)
        for index in range(start, end):
            match = re.match(r"\s*\(INSTANCE\s+(.*)\)\s*$", lines[index])
            if match:
                blocks.setdefault(match.group(1).replace("\\", ""), []).append((start, end))
                break

    # Clock to output of each stage and setup of every data pin that its
    # output reaches
    loads = {}
    for line in lines:
        match = INTERCONNECT.match(line)
        if match and match.group(2) == "Q" and match.group(1).replace("\\", "") in wanted:
            loads.setdefault(match.group(1).replace("\\", ""), []).append(
                (match.group(3).replace("\\", ""), match.group(4), largest(match.group(5))))

    def setup_of(instance):
        values = []
        for start, end in blocks.get(instance, []):
            for line in lines[start:end]:
                match = SETUP.match(line)
                if match:
                    values.append(largest(match.group(1)))
        return max(values) if values else None

    report = []
    for name in names:
        if len(blocks.get(name, [])) != 1:
            raise ValueError(f"{len(blocks.get(name, []))} cells in the SDF for settling stage {name}")
        start, end = blocks[name][0]
        setups, holds = [], []
        clock_to_q = None
        for index in range(start, end):
            line = lines[index]
            if CELLTYPE.match(line):
                lines[index] = CELLTYPE.sub(r'\1"' + cell + r'"\2', line)
            elif SETUP.match(line):
                setups.append(largest(SETUP.match(line).group(1)))
            elif HOLD.match(line):
                values = HOLD.match(line).group(2)
                holds.append(largest("(" + values + ")"))
                raised = ":".join(f"{max(0.0, float(value)):.4f}" if value else "" for value in values.split(":"))
                lines[index] = HOLD.sub(lambda match: match.group(1) + raised + match.group(3), line)
            elif IOPATH_CLK_Q.match(line):
                clock_to_q = largest(IOPATH_CLK_Q.match(line).group(1))
        if not setups or not holds or clock_to_q is None:
            raise ValueError(f"settling stage {name} has {len(setups)} setup and {len(holds)} hold checks"
                             f"{'' if clock_to_q is not None else ' and no clock to output delay'}")
        if not loads.get(name):
            raise ValueError(f"no load of settling stage {name} in the SDF")
        report.append(f"{name}: setup {' '.join(f'{value:.4f}' for value in setups)} ns, "
                      f"hold {' '.join(f'{value:.4f}' for value in holds)} ns raised to at least 0")
        for load, pin, wire in loads[name]:
            setup = setup_of(load)
            if pin != "D" or setup is None:
                raise ValueError(f"settling stage {name} drives {load}/{pin}, which has no setup check")
            needed = clock_to_q + wire + setup
            report.append(f"{name}: {clock_to_q:.4f} ns to Q, {wire:.4f} ns wire and {setup:.4f} ns setup "
                          f"at {load}, {needed * 1000:.0f} ps of {margin} ps")
            if needed * 1000 > margin:
                raise ValueError(f"settling stage {name} needs {needed * 1000:.0f} ps before the next edge, "
                                 f"more than the margin of {margin} ps")
    return lines, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--min", type=int, default=1, help="first stages that must be found")
    parser.add_argument("--settle", help="list of first stages whose setup and hold checks stay")
    parser.add_argument("--settle-cell", default="settle_dfrbpq", help="cell type of the settling stages")
    parser.add_argument("--settle-margin", type=int, default=0,
                        help="ps before the next edge by which a settling stage must resolve")
    arguments = parser.parse_args()

    settling = set(read_settle(arguments.settle)) if arguments.settle else set()
    stages = set()
    dropped = 0
    instance = ""
    lines = []
    with open(arguments.source) as source:
        for line in source:
            match = re.match(r"\s*\(INSTANCE\s+(.*)\)\s*$", line)
            if match:
                instance = match.group(1).replace("\\", "")
            elif re.match(r"\s*\(CELL\b", line):
                instance = ""
            if instance and FIRST_STAGE.search(instance) and (
                    DATA_CHECK.match(line) or (RESET_STAGE.search(instance) and RESET_CHECK.match(line))):
                stages.add(instance)
                if instance not in settling:
                    dropped += 1
                    continue
            lines.append(line)

    if len(stages) < arguments.min:
        print(f"sdf_async_stages: {len(stages)} synchronizer first stages found, at least "
              f"{arguments.min} expected", file=sys.stderr)
        return 1
    if settling:
        try:
            lines, report = settle_cells(lines, read_settle(arguments.settle), arguments.settle_cell,
                                         arguments.settle_margin)
        except ValueError as error:
            print(f"sdf_async_stages: {error}", file=sys.stderr)
            return 1
    with open(arguments.target, "w") as target:
        target.writelines(lines)
    print(f"sdf_async_stages: {dropped} checks dropped at {len(stages - settling)} synchronizer first stages")
    if settling:
        for line in report:
            print(f"sdf_async_stages: settling {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
