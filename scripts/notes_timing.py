#!/usr/bin/env python3
# ============================================================================
# notes_timing.py
# Clock arrival and slack tables of the integration notes
# ============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

from check_flat_timing import Unreadable, read_summary

PARTITIONS = ("u_tone0", "u_tone1", "u_tone2", "u_tone3")
SRAM_PORTS = {"A_CLK": "write", "B_CLK": "read"}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every clock of the tables, with the groups that must hold sinks in every
# mode and corner, in the order of the tables.
BLOCK_GROUPS = {
    "clk_core": ["top registers"] + [f"{partition} registers" for partition in PARTITIONS]
                + ["top SRAMs, write", "top SRAMs, read", "partition SRAMs, write", "partition SRAMs, read"],
    "clk_sys": ["top registers"],
    "ring_clk": ["top registers"],
    "clk_hr": ["top registers"],
    "clk_lr": ["top registers"],
}
PARTITION_GROUPS = {
    "clk_core": ["registers", "SRAMs, write", "SRAMs, read"],
}

NUMBER = r"-?\d+\.\d+"


class Failure(Exception):
    pass


def sram_port(pin):
    port = pin.rsplit("/", 1)[-1]
    if port not in SRAM_PORTS:
        raise Failure(f"SRAM clock pin {pin} is neither a write nor a read clock")
    return SRAM_PORTS[port]


def block_group(kind, pin):
    partition = pin.split("/", 1)[0]
    inside = partition in PARTITIONS
    if kind == "register":
        return f"{partition} registers" if inside else "top registers"
    side = "partition" if inside else "top"
    return f"{side} SRAMs, {sram_port(pin)}"


def partition_group(kind, pin):
    if kind == "register":
        return "registers"
    return f"SRAMs, {sram_port(pin)}"


# ----------------------------------------------------------------------------
# Dumps
# ----------------------------------------------------------------------------

def read_dump(path, top, mode, corner):
    """Inputs and sinks of one arrival dump, as {(clock, pin): (kind, early, late)}."""
    if not path.exists():
        raise Failure(f"no dump of {top} {mode}/{corner}: {path} is missing")
    lines = path.read_text().splitlines()
    header = f"mode {mode} corner {corner} top {top}"
    if not lines or lines[0] != header:
        raise Failure(f"{path}: first line is not '{header}'")
    if lines[-1] != "end":
        raise Failure(f"{path}: ends early")
    inputs, clocks, sinks, edges = [], set(), {}, {}
    for number, line in enumerate(lines[1:-1], 2):
        match = re.fullmatch(r"input (library|netlist|constraints|parasitics) (\S+)(?: (u_tone\d))?", line)
        if match:
            inputs.append((match.group(1), match.group(2)))
            continue
        match = re.fullmatch(rf"clock (\S+) period ({NUMBER}) source (\S+)", line)
        if match:
            clocks.add(match.group(1))
            continue
        match = re.fullmatch(r"sink (register|sram) (\S+) - - - -", line)
        if match:
            raise Failure(f"{path}:{number}: no clock rises at {match.group(2)}")
        match = re.fullmatch(rf"sink (register|sram) (\S+) (\S+) (rise|fall) ({NUMBER}) ({NUMBER})", line)
        if not match:
            raise Failure(f"{path}:{number}: line not understood: {line}")
        kind, pin, clock, edge = match.group(1, 2, 3, 4)
        early, late = float(match.group(5)), float(match.group(6))
        if clock not in clocks:
            raise Failure(f"{path}:{number}: clock {clock} is not declared")
        if pin in edges:
            raise Failure(f"{path}:{number}: {pin} rises on {edges[pin]} and on {clock} {edge}")
        edges[pin] = f"{clock} {edge}"
        sinks[(clock, pin)] = (kind, early, late)
    if not sinks:
        raise Failure(f"{path}: no sinks")
    return inputs, sinks


def group_sinks(sinks, groups, grouping, where):
    """{(clock, group): [(pin, early, late)]} with every listed group filled."""
    grouped = {}
    for (clock, pin), (kind, early, late) in sinks.items():
        if clock not in groups:
            raise Failure(f"{where}: {pin} is on {clock}, which the tables do not list")
        group = grouping(kind, pin)
        if group not in groups[clock]:
            raise Failure(f"{where}: {pin} on {clock} falls in group '{group}', which the tables do not list")
        grouped.setdefault((clock, group), []).append((pin, early, late))
    for clock, names in groups.items():
        for group in names:
            if not grouped.get((clock, group)):
                raise Failure(f"{where}: empty group '{group}' on {clock}")
    return grouped


def statistics(entries):
    count = len(entries)
    mean = sum((early + late) / 2.0 for _, early, late in entries) / count
    earliest = min(early for _, early, _ in entries)
    latest = max(entries, key=lambda entry: (entry[2], entry[0]))
    return count, mean, earliest, latest[2], latest[0]


def read_arrivals(folder, top, groups, grouping, modes, corners):
    """{(clock, group, mode, corner): statistics} and the inputs named by the dumps."""
    table, inputs = {}, []
    for mode in modes:
        counts = {}
        for corner in corners:
            where = f"{top} {mode}/{corner}"
            dump_inputs, sinks = read_dump(folder / f"{mode}_{corner}.txt", top, mode, corner)
            inputs.extend(dump_inputs)
            for key, entries in group_sinks(sinks, groups, grouping, where).items():
                table[key + (mode, corner)] = statistics(entries)
                count = len(entries)
                if counts.setdefault(key, (count, corner))[0] != count:
                    first, first_corner = counts[key]
                    raise Failure(f"{top} {mode}: {key[1]} on {key[0]} has {first} sinks at {first_corner} "
                                  f"and {count} at {corner}")
    return table, inputs


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(path, level, layout):
    """Figures of a sign-off report whose run timed the given final DEF."""
    if not path.exists():
        raise Failure(f"no sign-off report of {level}: {path} is missing")
    try:
        report = json.loads(path.read_text())
        figures, inputs = report["figures"], report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no figures or inputs ({error})")
    suffix = f"{level}/final/{level}.def"
    digests = [digest for name, digest in inputs.items() if name.endswith(suffix)]
    if len(digests) != 1:
        raise Failure(f"{path}: {len(digests)} digests of a file ending in {suffix}")
    if not layout.exists():
        raise Failure(f"final layout of {level} missing: {layout}")
    if digests[0] != sha256(layout):
        raise Failure(f"{path}: the sign-off run timed another layout than {layout}")
    return figures


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Failure(f"{path}: no figure {name}")
    return float(value)


def read_flat(folder, mode, corner):
    path = folder / f"{mode}_{corner}.txt"
    try:
        summary = read_summary(path)
    except Unreadable as error:
        raise Failure(f"flat timing: {error}")
    if (summary["mode"], summary["corner"]) != (mode, corner):
        raise Failure(f"{path}: holds {summary['mode']}/{summary['corner']}")
    return summary, path


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule, ""]


def signed(value):
    return f"{value:+.3f}"


def header(name, description, command, inputs):
    lines = [".. " + "=" * 76, f".. {name}", f".. {description}", ".. " + "=" * 76, "",
             f".. Generated by scripts/notes_timing.py with '{command}'.", ".. Inputs:"]
    lines += [f"..    {item}" for item in inputs]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Clock arrival and slack tables of the integration notes")
    parser.add_argument("--block-dumps", type=Path, required=True)
    parser.add_argument("--partition-dumps", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corner=sign-off corner, such as slow=slow_1p08V_125C")
    parser.add_argument("--block-report", type=Path, required=True)
    parser.add_argument("--partition-report", type=Path, required=True)
    parser.add_argument("--block-def", type=Path, required=True)
    parser.add_argument("--partition-def", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--pdk-root", type=Path, required=True)
    parser.add_argument("--build", required=True, help="name of the build in the tables' text")
    parser.add_argument("--command", required=True)
    parser.add_argument("--arrivals", type=Path, required=True)
    parser.add_argument("--slack", type=Path, required=True)
    arguments = parser.parse_args()

    corners = dict(item.split("=", 1) for item in arguments.corners)
    modes = arguments.modes

    def relative(path):
        path = Path(path)
        for base, prefix in ((arguments.root, ""), (arguments.pdk_root, "$PDK_ROOT/")):
            try:
                return prefix + str(path.relative_to(base))
            except ValueError:
                pass
        raise Failure(f"input {path} is outside the repository and the PDK")

    block, block_inputs = read_arrivals(arguments.block_dumps, "deneb_bfa", BLOCK_GROUPS, block_group, modes,
                                        corners)
    partition, partition_inputs = read_arrivals(arguments.partition_dumps, "tone_chan", PARTITION_GROUPS,
                                                partition_group, modes, corners)

    block_figures = read_signoff(arguments.block_report, "deneb_bfa", arguments.block_def)
    partition_figures = read_signoff(arguments.partition_report, "tone_chan", arguments.partition_def)
    slack_rows = []
    for mode in modes:
        for corner, signoff_corner in corners.items():
            row = [mode, corner]
            for figures, path in ((block_figures, arguments.block_report),
                                  (partition_figures, arguments.partition_report)):
                for kind in ("setup", "hold"):
                    row.append(signed(figure(figures, f"{kind}_slack_{mode}_{signoff_corner}_ns", path)))
            slack_rows.append(row)

    flat_rows, flat_paths = [], []
    for mode in modes:
        for corner in corners:
            summary, path = read_flat(arguments.flat, mode, corner)
            flat_paths.append(path)
            row = [mode, corner]
            for path_class in ("internal", "port"):
                for kind in ("setup", "hold"):
                    row.append(signed(summary[(kind, path_class)][0]))
            flat_rows.append(row)

    # Arrivals
    def arrival_table(figures, clock, groups):
        rows = []
        for mode in modes:
            for group in groups:
                for corner in corners:
                    count, mean, earliest, latest, _ = figures[(clock, group, mode, corner)]
                    rows.append([mode, corner, group, count, f"{mean:.3f}", f"{earliest:.3f}", f"{latest:.3f}"])
        return [""] + table(["Mode", "Corner", "Group", "Sinks", "Mean", "Earliest", "Latest"], rows)

    arrival_inputs = sorted({relative(path) for _, path in block_inputs + partition_inputs}
                            | {relative(arguments.block_report), relative(arguments.partition_report)})
    lines = header("arrivals.rst", f"Clock arrivals of the {arguments.build} build", arguments.command,
                   arrival_inputs)
    # Sign-off's means, from which the port budgets count
    budget_rows = []
    for mode in modes:
        for corner, signoff_corner in corners.items():
            row = [mode, corner]
            for clock in BLOCK_GROUPS:
                row.append(f"{figure(block_figures, f'clock_arrival_{clock}_{mode}_{signoff_corner}_ns', arguments.block_report):.3f}")
            row.append(f"{figure(partition_figures, f'clock_arrival_clk_core_{mode}_{signoff_corner}_ns', arguments.partition_report):.3f}")
            budget_rows.append(row)
    lines += [f"The table gives the mean clock arrival in ns at each level's own registers as the sign-off "
              f"runs of the {arguments.build} build give it. The port budgets of each level count from these "
              f"means. The block's figures leave out the partitions' registers and the SRAM clock pins, and "
              f"the partition's are taken from its own ``clk_core`` pin.", ""]
    lines += table(["Mode", "Corner"] + [f"Block ``{clock}``" for clock in BLOCK_GROUPS] + ["Partition ``clk_core``"],
                   budget_rows)
    lines += [f"The tables below give the arrivals at the clock pins of the registers and SRAMs of the "
              f"{arguments.build} build for a rising edge, in ns from the clock's edge at the block's pin. The block is timed "
              f"flat with each partition's routed netlist and the parasitics of both levels' sign-off runs, "
              f"without the constraints' derates. The mean is taken over the midpoints of the early and "
              f"late arrivals. The clock mux's falling-edge flops count from the falling edge.", ""]
    for clock, groups in BLOCK_GROUPS.items():
        lines += [f"The table gives the arrivals of ``{clock}`` in the block."]
        lines += arrival_table(block, clock, groups)
    lines += ["The table gives the arrivals of ``clk_core`` in the partition timed alone with its own "
              "sign-off parasitics, from its ``clk_core`` pin."]
    lines += arrival_table(partition, "clk_core", PARTITION_GROUPS["clk_core"])
    arrivals_text = "\n".join(lines).rstrip() + "\n"

    # Slack
    slack_inputs = sorted({relative(path) for path in [arguments.block_report, arguments.partition_report,
                                                        arguments.block_def, arguments.partition_def]
                           + flat_paths})
    lines = header("slack.rst", f"Worst slack of the {arguments.build} build", arguments.command, slack_inputs)
    lines += [f"The table gives the worst setup and hold slack in ns of every mode and corner from the "
              f"sign-off runs of the {arguments.build} build, the block timed with the partitions' views "
              f"and the partition alone.", ""]
    lines += table(["Mode", "Corner", "Block setup", "Block hold", "Partition setup", "Partition hold"],
                   slack_rows)
    lines += [f"The table gives the worst slack in ns of flat timing of the {arguments.build} build, the "
              f"block with each partition's routed netlist and the sign-off runs' parasitics. Register paths "
              f"start and end at registers and SRAMs, and port paths start or end at a port of the block.", ""]
    lines += table(["Mode", "Corner", "Register setup", "Register hold", "Port setup", "Port hold"], flat_rows)
    slack_text = "\n".join(lines).rstrip() + "\n"

    arguments.arrivals.parent.mkdir(parents=True, exist_ok=True)
    arguments.slack.parent.mkdir(parents=True, exist_ok=True)
    arguments.arrivals.write_text(arrivals_text)
    arguments.slack.write_text(slack_text)

    # The latest register of the top in each mode and corner, for the log
    for mode in modes:
        for corner in corners:
            latest = max(((block[(clock, "top registers", mode, corner)][3],
                           block[(clock, "top registers", mode, corner)][4], clock) for clock in BLOCK_GROUPS),
                         key=lambda item: (item[0], item[1]))
            mean = block[("clk_core", "top registers", mode, corner)][1]
            print(f"notes-timing: {mode}/{corner} latest top register {latest[1]} on {latest[2]} "
                  f"at {latest[0]:.3f} ns, clk_core mean of the top's registers {mean:.3f} ns")
    print(f"notes-timing: wrote {arguments.arrivals} and {arguments.slack}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"notes-timing: FAIL {error}", file=sys.stderr)
        sys.exit(1)
