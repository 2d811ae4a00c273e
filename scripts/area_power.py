#!/usr/bin/env python3
# ============================================================================
# area_power.py
# Cells and power of the block by unit, step and clock
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
LEVEL = "deneb_bfa"
PARTITION = "tone_chan"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CORNER = "typ_1p20V_25C"
RING = "u_ring"
BANKS = ("chain", "cfg_held", "cfg_stage", "cfg_work", "status_copy", "status_hold")

# Stage databases in flow order, with the steps that each one adds
STAGES = (
    ("1_synth", "netlist read from synthesis"),
    ("2_1_floorplan", "floorplan: tie fanout, timing repair"),
    ("2_2_floorplan_macro", "macro placement"),
    ("2_3_floorplan_tapcell", "tap cells"),
    ("2_4_floorplan_pdn", "power grid"),
    ("3_1_place_gp_skip_io", "placement without ports"),
    ("3_2_place_iop", "port placement"),
    ("3_3_place_gp", "global placement, port buffers, scan, spares"),
    ("3_4_place_resized", "placement repair"),
    ("3_5_place_dp", "detailed placement"),
    ("4_1_cts", "clock trunk, tree, repair, shift-mode repair"),
    ("5_1_grt", "port buffers, diodes, global route and repairs"),
    ("5_2_route", "detailed route"),
    ("5_3_fillcell", "fill"),
    ("6_1_fill", "ECO stage after routing"),
    ("6_final", "final database"),
)

# Name patterns of the cells that OpenROAD and the flow scripts add, first
# match wins. A pattern of None takes the master alone.
CLASSES = (
    ("spare cells", r"^spare_\d+_\d+_", None),
    ("port diodes", r"^port_diode_", None),
    ("partition diodes", r"^(partition|gate)_diode_", None),
    ("antenna repair diodes", None, r"^sg13g2_antenna"),
    ("tie cells", None, r"^sg13g2_tie(hi|lo)$"),
    ("clock trunk and delay", r"^clock_(root_buffer|trunk_buffer_\d+|delay_cell\d*)$", None),
    ("clock tree buffers", r"^(clkbuf_|clkload)", None),
    ("hold cells", r"^hold\d+$", None),
    ("port buffers", r"^(input\d+|output\d+|port_buffer\d*|scan_out_buffer_\d+)$", None),
    ("design repair buffers", r"^(fanout|load_slew|max_cap|wire|split)\d+$", None),
    ("timing repair buffers", r"^(rebuffer|clone|gate_clone)\d+$", None),
    ("synthesis cells", r"^(_\d+_|u_\S+)$", None),
    ("copies of synthesis cells", r"^_\d+__\d+$", None),
)

# Short names of the classes for the table by unit
SHORT = {
    "synthesis cells": "synthesis",
    "copies of synthesis cells": "synthesis",
    "timing repair buffers": "timing",
    "design repair buffers": "design",
    "hold cells": "hold",
    "tie cells": "ties",
    "port buffers": "ports",
    "clock tree buffers": "clock",
    "clock trunk and delay": "clock",
    "spare cells": "spares",
    "partition diodes": "diodes",
    "port diodes": "diodes",
    "antenna repair diodes": "diodes",
}

PORT = ("port",)


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file: {path}")
    return path


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}():;,"]+|[{}():;,]')
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")


class LibertyCell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = 0.0
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", open(need(path)).read(), flags=re.S).replace("\\\n", " ")
    words = LIBERTY_TOKEN.findall(text)
    stack, cell, position = [], None, 0
    while position < len(words):
        word = words[position]
        if word == "}":
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
            position += 1
        elif word == ";":
            position += 1
        elif position + 1 < len(words) and words[position + 1] == "(":
            close = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:close] if item != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                kinds = [kind for kind, _ in stack]
                if word == "cell" and kinds == ["library"]:
                    cell = LibertyCell(arguments[0], path)
                    cells[arguments[0]] = cell
                elif cell and word in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                stack.append((word, arguments[0] if arguments else ""))
                position = close + 2
            else:
                position = close + 1
        elif position + 2 < len(words) and words[position + 1] == ":":
            value = words[position + 2].strip('"')
            kind, name = stack[-1] if stack else ("", "")
            if cell and kind == "cell" and word == "area":
                cell.area = float(value)
            elif cell and kind in ("pin", "bus") and word == "direction":
                cell.pins[name] = value
            elif cell and kind == "pin" and word == "clock" and value == "true":
                cell.clock_pins.add(name)
            position += 3
        else:
            raise Failure(f"{path}: Liberty not understood near '{' '.join(words[position:position + 6])}'")
    if stack:
        raise Failure(f"{path}: unbalanced braces")


def libraries(build):
    """Liberty files of the standard cells, the SRAM and the partition, and their cells."""
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    paths = [f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{CORNER}.lib",
             f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_{CORNER}.lib",
             f"{build}/{PARTITION}/abstract/{PARTITION}_typ.lib"]
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    return paths, cells


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

def common(labels):
    """Deepest unit that holds every label, or None."""
    labels = list(labels)
    if not labels:
        return None
    prefix = labels[0]
    for label in labels[1:]:
        size = 0
        while size < min(len(prefix), len(label)) and prefix[size] == label[size]:
            size += 1
        prefix = prefix[:size]
    return prefix or None


class Graph:
    def __init__(self, path, cells):
        modules = netlist.read(need(path))
        if len(modules) != 1:
            raise Failure(f"{path}: {len(modules)} modules, a flat netlist has one")
        module = next(iter(modules.values()))
        self.names, self.masters, self.drives, self.reads = [], [], [], []
        self.driver, self.loads = {}, collections.defaultdict(list)
        self.outputs = set()
        for port, direction in module.directions.items():
            for bit in netlist.bits_of([port], module.widths):
                if direction == "input":
                    self.driver[bit] = PORT
                else:
                    self.outputs.add(bit)
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell not in cells:
                raise Failure(f"{path}: no Liberty for {cell} ({name})")
            self.names.append(name)
            self.masters.append(cell)
            drives, reads = [], []
            for pin, expression in pins.items():
                direction = cells[cell].pins.get(pin)
                if direction not in ("input", "output"):
                    raise Failure(f"{path}: pin {pin} of {cell} has no direction in the Liberty")
                for net in netlist.bits_of(expression, module.widths):
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"{path}: net {net} has two drivers")
                        self.driver[net] = index
                        drives.append(net)
                    else:
                        self.loads[net].append((index, pin))
                        reads.append((pin, net))
            self.drives.append(drives)
            self.reads.append(reads)
        self.index = {name: index for index, name in enumerate(self.names)}

    def forward(self, index):
        for net in self.drives[index]:
            for load, _ in self.loads.get(net, ()):
                yield load
            if net in self.outputs:
                yield PORT

    def backward(self, index):
        for _, net in self.reads[index]:
            source = self.driver.get(net)
            if source is not None:
                yield source

    def reach(self, anchors, step):
        """Labels of the anchors and ports met from each free cell through free cells."""
        found = [None] * len(self.names)
        state = [0] * len(self.names)
        for start in range(len(self.names)):
            if anchors[start] is not None or state[start]:
                continue
            state[start] = 1
            stack, partial = [(start, step(start))], {start: set()}
            while stack:
                index, items = stack[-1]
                descended = False
                for item in items:
                    if item is PORT:
                        partial[index].add(PORT)
                    elif anchors[item] is not None:
                        partial[index].add(anchors[item])
                    elif state[item] == 2:
                        partial[index] |= found[item]
                    elif state[item] == 1:
                        raise Failure(f"combinational loop through {self.names[item]}")
                    else:
                        state[item] = 1
                        partial[item] = set()
                        stack.append((item, step(item)))
                        descended = True
                        break
                if not descended:
                    stack.pop()
                    found[index] = frozenset(partial.pop(index))
                    state[index] = 2
                    if stack:
                        partial[stack[-1][0]] |= found[index]
        return found

    def attribute(self, anchors, neutral):
        """(label, how, labels met) of each cell: by anchor, by load or by source."""
        loads = self.reach(anchors, self.forward)
        sources = self.reach(anchors, self.backward)
        result = []
        for index, anchor in enumerate(anchors):
            if anchor is not None:
                result.append((anchor, "anchor", frozenset()))
                continue
            ahead = loads[index] - neutral
            behind = sources[index] - neutral
            if common(ahead):
                result.append((common(ahead), "load", ahead))
            elif common(behind):
                result.append((common(behind), "source", ahead | behind))
            else:
                result.append((None, "none", (ahead | behind) or (loads[index] | sources[index])))
        return result


# ----------------------------------------------------------------------------
# Units of the RTL
# ----------------------------------------------------------------------------

def rtl_sources(build):
    sources = [line.strip() for line in open(need(f"{build}/{LEVEL}/synth/sources.f")) if line.strip()]
    found = {}
    for module in (LEVEL, "bfa_ring"):
        paths = [path for path in sources if os.path.basename(path) == f"{module}.sv"]
        if len(paths) != 1:
            raise Failure(f"sources.f names {len(paths)} files of {module}")
        found[module] = need(paths[0])
    return found


def rtl_units(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    units = re.findall(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", text, re.M)
    if not units:
        raise Failure(f"{path}: no instance found")
    return collections.OrderedDict((name, module) for module, name in units)


def ring_banks(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    widths = {}
    for bank in BANKS:
        match = re.search(r"\[(\d+):(\d+)\]\s+" + bank + r"\b", text)
        if not match:
            raise Failure(f"{path}: no declaration of {bank}")
        widths[bank] = int(match.group(1)) - int(match.group(2)) + 1
    return widths


def unit_of(name, units):
    parts = name.split("/")
    if parts[0] not in units:
        return None
    if parts[0] == RING and len(parts) > 1:
        base = re.sub(r"[\[$.].*", "", parts[1])
        return (RING, base if base in BANKS else "control")
    return (parts[0],)


def unit_name(label):
    return "/".join(label) if label != (RING,) else f"{RING}, shared"


def units_met(labels):
    names = sorted(unit_name(label) for label in labels)
    if len(names) > 5:
        return " + ".join(names[:2]) + f" ... {names[-1]} ({len(names)} units)"
    return " + ".join(names) or "nothing"


def unit_rows(units):
    rows = []
    for name in units:
        if name == RING:
            rows += [(RING, bank) for bank in BANKS] + [(RING, "control"), (RING,)]
        else:
            rows.append((name,))
    return rows


# ----------------------------------------------------------------------------
# Plain-text tables
# ----------------------------------------------------------------------------

def table(title, header, rows, total=None):
    print(title)
    print()
    body = [[str(cell) for cell in row] for row in rows]
    if total:
        body.append([str(cell) for cell in total])
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]*", row[column]) for row in body) for column in range(len(header))]

    def line(cells):
        texts = []
        for column, cell in enumerate(cells):
            text = str(cell)
            texts.append(text.rjust(widths[column]) if numeric[column] else text.ljust(widths[column]))
        return "  ".join(texts).rstrip()

    rule = "  ".join("-" * width for width in widths)
    print(line(header))
    print(rule)
    for row in body[:len(rows)]:
        print(line(row))
    if total:
        print(rule)
        print(line(body[-1]))
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


# ----------------------------------------------------------------------------
# 1 Cells by unit at synthesis
# ----------------------------------------------------------------------------

def synthesis_cells(build, cells, standard):
    sources = rtl_sources(build)
    units = rtl_units(sources[LEVEL])
    bits = ring_banks(sources["bfa_ring"])
    graph = Graph(f"{build}/{LEVEL}/synth/{LEVEL}.v", cells)

    anchors = [unit_of(name, units) for name in graph.names]
    result = graph.attribute(anchors, frozenset([PORT]))

    counts = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    load_types = collections.defaultdict(collections.Counter)
    missed = collections.Counter()
    for index, (label, how, met) in enumerate(result):
        master = graph.masters[index]
        info = cells[master]
        if label is None:
            key = ("unattributed",)
            missed[units_met(met)] += 1
        else:
            key = label
        if info.library != standard:
            kind = "macros"
        elif how == "anchor" and info.sequential:
            kind = "registers"
        elif how in ("anchor", "load"):
            kind = "logic by load"
        else:
            kind = "logic by source"
        counts[key][kind] += 1
        if kind != "macros":
            area[key] += info.area
        if how == "load":
            load_types[key][master] += 1

    kinds = ("registers", "logic by load", "logic by source", "macros")
    rows, totals = [], collections.Counter()
    keys = unit_rows(units) + [("unattributed",)]
    unknown = set(counts) - set(keys)
    if unknown:
        raise Failure(f"synthesis: cells of units outside the RTL: {sorted(unknown)}")
    for key in keys:
        module = units.get(key[0], "") if key[0] != "unattributed" else ""
        if len(key) > 1:
            module = "bank" if key[1] in BANKS else "other"
        row_total = sum(counts[key].values())
        rows.append([unit_name(key), module] + [counts[key][kind] for kind in kinds] +
                    [row_total, f"{area[key]:.0f}"])
        for kind in kinds:
            totals[kind] += counts[key][kind]
        totals["cells"] += row_total
        totals["area"] += area[key]
    if totals["cells"] != len(graph.names):
        raise Failure(f"synthesis: {totals['cells']} cells in the table, {len(graph.names)} in the netlist")
    table("Table 1. Cells of the top at synthesis by unit of the RTL. A register or named cell "
          "belongs to the unit in its name, a logic cell to the deepest unit of every register it loads "
          "(by load) or else of every register it reads (by source). Area counts standard cells alone.",
          ["Unit", "Module", "Registers", "Logic by load", "Logic by source", "Macros", "Cells", "Area um2"],
          rows, ["Total", ""] + [totals[kind] for kind in kinds] + [totals["cells"], f"{totals['area']:.0f}"])

    rows = []
    bank_total = collections.Counter()
    for bank in BANKS:
        key = (RING, bank)
        registers = counts[key]["registers"]
        load = counts[key]["logic by load"]
        types = ", ".join(f"{count} {master.replace('sg13g2_', '')}"
                          for master, count in load_types[key].most_common(3))
        rows.append([bank, bits[bank], registers, load, f"{load / max(registers, 1):.2f}",
                     counts[key]["logic by source"], f"{area[key]:.0f}", types])
        bank_total.update({"bits": bits[bank], "registers": registers, "load": load,
                           "source": counts[key]["logic by source"], "area": area[key]})
    table("Table 2. Configuration and status banks of the ring: their registers, the cells that load "
          "them (per-bit load-enable muxes and their enable fanout) and the buffers behind their outputs.",
          ["Bank", "RTL bits", "Registers", "Load cells", "Per register", "Output buffers", "Area um2",
           "Most used load cells"],
          rows, ["Banks", bank_total["bits"], bank_total["registers"], bank_total["load"],
                 f"{bank_total['load'] / max(bank_total['registers'], 1):.2f}", bank_total["source"],
                 f"{bank_total['area']:.0f}", ""])

    rows = [[what, count] for what, count in missed.most_common()]
    table("Table 3. Cells that no single unit explains, by the units that they load and read.",
          ["Units met", "Cells"], rows, ["Total", sum(missed.values())])
    return units, set(graph.names)


# ----------------------------------------------------------------------------
# 2 Cells that each flow step adds
# ----------------------------------------------------------------------------

def classify(name, master, kind):
    if kind == "BLOCK":
        return "macros"
    for label, pattern, masters in CLASSES:
        if masters and not re.search(masters, master):
            continue
        if pattern and not re.search(pattern, name):
            continue
        return label
    return "other"


def read_stage(path):
    cells, fill, ended = {}, collections.Counter(), None
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if len(words) == 4 and words[0] == "inst":
            cells[words[1]] = (words[2], words[3])
        elif len(words) == 3 and words[0] == "fill":
            fill[words[1]] = int(words[2])
        elif len(words) == 2 and words[0] == "end":
            ended = int(words[1])
        else:
            raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
    if ended is None or ended != len(cells) + sum(fill.values()):
        raise Failure(f"{path}: dump incomplete ({ended} instances against "
                      f"{len(cells) + sum(fill.values())} listed)")
    return cells, fill


def run_tool(command, environment, log):
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status:
        raise Failure(f"{' '.join(command)} ended with {status}, see {log}")


def stage_cells(build, cells, layout_tool, threads, work, run):
    results = f"{build}/{LEVEL}/orfs/results/ihp-sg13g2/{LEVEL}/base"
    stages = []
    for stage, step in STAGES:
        dump = f"{work}/{stage}.cells"
        run_tool([layout_tool, "-no_splash", "-exit", "-threads", str(threads), f"{HERE}/stage_cells.tcl"],
                 {"STAGE_DB": need(f"{results}/{stage}.odb"), "STAGE_OUT": dump}, f"{work}/{stage}.log")
        stages.append((stage, step) + read_stage(dump))

    rows = []
    labels = [label for label, _, _ in CLASSES] + ["other"]
    for (_, _, before, _), (stage, step, after, fill) in zip(stages, stages[1:]):
        added = collections.Counter(classify(name, *after[name]) for name in after if name not in before)
        removed = collections.Counter(classify(name, *before[name]) for name in before if name not in after)
        changed = [(before[name][0], after[name][0]) for name in after
                   if name in before and after[name][0] != before[name][0]]
        swapped = sum(1 for old, new in changed if re.match(r"sg13g2_df", old) and re.match(r"sg13g2_sdf", new))
        resized = f"{len(changed)}, {swapped} to scan" if swapped else len(changed)
        count = sum(1 for master, kind in after.values() if kind != "BLOCK")
        first = True
        for label in labels:
            if not added[label] and not removed[label]:
                continue
            rows.append([stage if first else "", step if first else "", label, added[label], removed[label],
                         resized if first else "", count if first else ""])
            first = False
        if first:
            rows.append([stage, step, "-", 0, 0, resized, count])
        if sum(fill.values()):
            rows.append(["", "", "fill (" + ", ".join(f"{number} {name}" for name, number in
                                                      sorted(fill.items())) + ")", "", "", "", ""])
    table("Table 4. Cells that each stage adds and removes, classed by the names that OpenROAD and the "
          "flow's scripts give. Resized keeps the name and changes the master (a flop swapped for its "
          "scan flop among them). Cells counts every instance but fill and macros.",
          ["Stage", "Steps", "Class", "Added", "Removed", "Resized", "Cells"], rows)

    final = stages[-1][2]
    composition, area = collections.Counter(), collections.Counter()
    synthesized = stages[0][2]
    for name, (master, kind) in final.items():
        label = classify(name, master, kind)
        if label == "synthesis cells" and name not in synthesized:
            label = "other"
        if label == "synthesis cells":
            label = "synthesis registers" if re.search(r"df", master) else "synthesis logic"
        composition[label] += 1
        if master not in cells:
            raise Failure(f"no Liberty for {master} ({name})")
        area[label] += cells[master].area
    macros = composition.pop("macros", 0)
    placed = sum(composition.values())
    figure = json.load(open(need(f"{run}/report.json")))["figures"].get("placed_cells")
    if figure is None:
        raise Failure(f"{run}/report.json: no placed_cells figure")
    if placed != figure:
        raise Failure(f"final database holds {placed} placed cells, sign-off counts {figure}")
    rows = [[label, count, f"{area[label]:.0f}"]
            for label, count in sorted(composition.items(), key=lambda item: -item[1])]
    table(f"Table 5. Cells of the final database, fill ({sum(stages[-1][3].values())}) and macros "
          f"({macros}) aside, as sign-off counts its {figure} placed cells.",
          ["Class", "Cells", "Area um2"], rows,
          ["Placed cells", placed, f"{sum(area[label] for label in composition):.0f}"])


# ----------------------------------------------------------------------------
# 3 Power by unit and clock
# ----------------------------------------------------------------------------

def read_power(path):
    rows = {}
    with open(need(path)) as table_file:
        header = table_file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: header not understood: {header}")
        for number, line in enumerate(table_file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
            # The timer rounds each part to single precision, about 1e-7 of the total
            if abs(internal + switching + leakage - total) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)):
                raise Failure(f"{path}:{number}: total {total} is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def power_figure(run):
    figure = json.load(open(need(f"{run}/report.json")))["figures"].get("power_mw")
    if figure is None:
        raise Failure(f"{run}/report.json: no power_mw figure")
    return figure


def read_clock_dump(path):
    clocks, registers, network, ended = {}, {}, {}, False
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        try:
            if words[0] == "clock" and len(words) == 3:
                clocks[words[1]] = float(words[2])
            elif words[0] in ("register", "network") and len(words) == 7:
                values = tuple(float(word) for word in words[3:])
                target = registers if words[0] == "register" else network
                target[words[1]] = (words[2], values)
            elif words[0] == "end" and len(words) == 3:
                ended = (int(words[1]), int(words[2])) == (len(registers), len(network))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
    if not ended:
        raise Failure(f"{path}: dump incomplete")
    return clocks, registers, network


def anchors_unit(name, kind, units):
    if kind == "spare":
        return ("spares",)
    return unit_of(name, units) or ("unattributed",)


def power(build, run, partition_run, units, synthesized, timer, threads, work):
    block = read_power(f"{run}/power/instances.tsv")
    partition = read_power(f"{partition_run}/power/instances.tsv")

    # Block total
    partitions = [name for name, row in block.items() if row[0] == PARTITION]
    if not partitions:
        raise Failure(f"{run}: no instance of {PARTITION}")
    for name in partitions:
        if block[name][4] != 0.0:
            raise Failure(f"{run}: {name} carries {block[name][4]} W in the block's table, "
                          f"which would count it twice")
    own = [sum(row[part] for name, row in block.items() if row[0] != PARTITION) for part in (1, 2, 3, 4)]
    each = [sum(row[part] for row in partition.values()) for part in (1, 2, 3, 4)]
    total = own[3] + len(partitions) * each[3]
    figure = power_figure(run)
    partition_figure = power_figure(partition_run)
    if abs(total * 1e3 - figure) > 1e-4 or abs(each[3] * 1e3 - partition_figure) > 1e-4:
        raise Failure(f"block {total * 1e3:.4f} mW against sign-off's {figure:.4f} mW, partition "
                      f"{each[3] * 1e3:.4f} mW against {partition_figure:.4f} mW")
    rows = [["Top's own cells", mw(own[0]), mw(own[1]), mw(own[2]), mw(own[3])],
            [f"{len(partitions)} x {PARTITION} (partition run)", mw(len(partitions) * each[0]),
             mw(len(partitions) * each[1]), mw(len(partitions) * each[2]), mw(len(partitions) * each[3])]]
    table(f"Table 6. Power of the block in mW at the sign-off workload: the block run's table less its "
          f"partitions, and each partition from its own run. Sign-off gives {figure:.3f} mW "
          f"({partition_figure:.3f} mW a partition).",
          ["Part", "Internal", "Switching", "Leakage", "Total"], rows,
          ["Block", mw(own[0] + len(partitions) * each[0]), mw(own[1] + len(partitions) * each[1]),
           mw(own[2] + len(partitions) * each[2]), mw(total)])

    # Clocks of the registers and clock-only power
    paths, cells = libraries(build)
    dump = f"{work}/clock_power.txt"
    run_tool([timer, "-no_splash", "-exit", "-threads", str(threads), f"{HERE}/clock_power.tcl"],
             {"CLOCK_POWER_LIBS": " ".join(paths), "CLOCK_POWER_ODB": need(f"{run}/layout/final.odb"),
              "CLOCK_POWER_SDC": need(f"{run}/power/mode.sdc"),
              "CLOCK_POWER_SPEF": need(f"{run}/parasitics/{CORNER}.spef"), "CLOCK_POWER_OUT": dump},
             f"{work}/clock_power.log")
    clocks, registers, network = read_clock_dump(dump)

    graph = Graph(f"{run}/layout/final.v", cells)
    for name, row in block.items():
        if name not in graph.index and (row[4] != 0.0 or not re.search(r"_fill_|_decap_", row[0])):
            raise Failure(f"{name} of the power table is not in the netlist")
    for name in graph.names:
        if name not in block:
            raise Failure(f"{name} of the netlist is not in the power table")
    for name in list(registers) + list(network):
        if name not in graph.index:
            raise Failure(f"{name} of the clock dump is not in the netlist")

    def kind_of(name, master):
        if master == PARTITION:
            return "partition"
        if re.search(r"^sg13g2_antenna", master):
            return "diode"
        if re.match(r"spare_\d+_\d+_", name):
            return "spare"
        if name in network:
            return "clock"
        if master == SRAM:
            return "macro"
        if name in registers:
            return "register"
        return "logic"

    kinds = [kind_of(name, master) for name, master in zip(graph.names, graph.masters)]

    # Leaves: clock cells that drive register clock pins
    leaf_sinks = {}
    for index, name in enumerate(graph.names):
        if kinds[index] != "clock":
            continue
        sinks = collections.Counter()
        for net in graph.drives[index]:
            for load, pin in graph.loads.get(net, ()):
                if kinds[load] in ("register", "spare", "macro", "partition") and \
                        pin in cells[graph.masters[load]].clock_pins:
                    sinks[load] += 1
                elif kinds[load] != "diode":
                    sinks[None] += 1
        if any(load is not None for load in sinks):
            leaf_sinks[index] = sinks

    # Units
    neutral = frozenset([PORT, ("diodes",), ("spares",)])
    anchors = []
    for index, name in enumerate(graph.names):
        if kinds[index] == "diode":
            anchors.append(("diodes",))
        elif kinds[index] == "spare":
            anchors.append(("spares",))
        elif kinds[index] == "clock":
            anchors.append(unit_of(name, units) or ("clock network",))
        else:
            anchors.append(unit_of(name, units))
    unit_result = graph.attribute(anchors, neutral | frozenset([("clock network",)]))

    # Clock domains
    anchors = []
    for index, name in enumerate(graph.names):
        if kinds[index] in ("register", "macro", "partition"):
            anchors.append((registers[name][0],) if name in registers else ("no clock",))
        elif kinds[index] == "diode":
            anchors.append(("diodes",))
        elif kinds[index] == "spare":
            anchors.append(("spares",))
        elif kinds[index] == "clock":
            anchors.append(("clock network",))
        else:
            anchors.append(None)
    domain_result = graph.attribute(anchors, neutral)

    # Split of every cell's power
    by_unit = collections.defaultdict(collections.Counter)
    by_domain = collections.defaultdict(collections.Counter)
    register_clocks = collections.defaultdict(collections.Counter)
    classes = collections.defaultdict(collections.Counter)
    missed, missed_cells = collections.Counter(), collections.Counter()
    for index, name in enumerate(graph.names):
        kind = kinds[index]
        value = block[name][4]
        unit, how, met = unit_result[index]
        domain = domain_result[index][0]
        domain = domain[0] if domain else "mixed"
        if kind == "partition":
            continue
        full = classify(name, graph.masters[index], "CORE")
        label = SHORT.get(full, "other")
        if full == "synthesis cells" and name not in synthesized:
            label = "other"
        if kind == "diode":
            by_unit[("diodes",)]["data logic"] += value
            by_domain["diodes"]["data logic"] += value
            classes[("diodes",)][label] += 1
            continue
        if kind == "spare":
            by_unit[("spares",)]["data logic"] += value
            by_domain[registers[name][0] if name in registers else "spares"]["spares"] += value
            classes[("spares",)][label] += 1
            continue
        if kind == "clock":
            clock = network[name][0]
            by_domain[clock]["clock network"] += value
            if index in leaf_sinks:
                sinks = leaf_sinks[index]
                count = sum(sinks.values())
                for load, share in sinks.items():
                    target = ("clock tree above the leaves",) if load is None else \
                        anchors_unit(graph.names[load], kinds[load], units)
                    by_unit[target]["clock network"] += value * share / count
                classes[("clock tree leaves",)][label] += 1
            elif unit_of(name, units) is not None:
                by_unit[("clock mux gates",)]["clock network"] += value
                classes[("clock mux gates",)][label] += 1
            else:
                by_unit[("clock tree above the leaves",)]["clock network"] += value
                classes[("clock tree above the leaves",)][label] += 1
            continue
        if unit is None:
            unit = ("unattributed",)
            missed[units_met(met)] += value
            missed_cells[units_met(met)] += 1
        classes[unit][label] += 1
        if kind == "register":
            by_unit[unit]["registers"] += value
            by_unit[unit]["clock pins"] += registers[name][1][0]
            by_domain[domain]["registers"] += value
            by_domain[domain]["clock pins"] += registers[name][1][0]
            register_clocks[unit][domain] += 1
        elif kind == "macro":
            classes[unit][label] -= 1
            by_unit[unit]["SRAMs"] += value
            by_domain[domain]["SRAMs"] += value
        else:
            by_unit[unit]["data logic"] += value
            by_domain[domain]["data logic"] += value

    # The clock-pin estimate is part of the registers' figure and is not added
    columns = ("registers", "clock pins", "data logic", "SRAMs", "clock network")
    summed = ("registers", "data logic", "SRAMs", "clock network")
    rows, totals = [], collections.Counter()
    keys = unit_rows(units) + [("spares",), ("diodes",), ("clock mux gates",),
                               ("clock tree above the leaves",), ("unattributed",)]
    unknown = set(by_unit) - set(keys)
    if unknown:
        raise Failure(f"power: units outside the RTL: {sorted(unknown)}")
    for key in keys:
        values = by_unit[key]
        clocks_text = ", ".join(f"{clock} {count}" for clock, count in sorted(register_clocks[key].items()))
        rows.append([unit_name(key)] + [mw(values[column]) for column in columns] +
                    [mw(sum(values[column] for column in summed)), clocks_text])
        totals.update({column: values[column] for column in columns})
    grand = sum(totals[column] for column in summed)
    if abs(grand - own[3]) > 1e-12:
        raise Failure(f"power by unit adds up to {grand * 1e3:.6f} mW, the top's cells to {own[3] * 1e3:.6f} mW")
    table("Table 7. Power of the top's own cells in mW by unit. Clock pins is the part of the registers' "
          "power that their clock pins take with the clocks running and every data pin still, as the "
          "timer gives it at the sign-off database; it is an estimate and is not added again. Clock "
          "network holds each leaf of a clock tree, shared among the units of the registers it clocks, "
          "and the mux and the tree above the leaves in rows of their own.",
          ["Unit", "Registers", "Clock pins", "Data logic", "SRAMs", "Clock network", "Total",
           "Registers by clock"],
          rows, ["Top's own cells"] + [mw(totals[column]) for column in columns] + [mw(grand), ""])

    columns = ("clock network", "registers", "clock pins", "data logic", "SRAMs", "spares")
    summed = ("clock network", "registers", "data logic", "SRAMs", "spares")
    rows, totals = [], collections.Counter()
    order = sorted(by_domain, key=lambda domain: (domain not in clocks, domain))
    for domain in order:
        values = by_domain[domain]
        rows.append([domain] + [mw(values[column]) for column in columns] +
                    [mw(sum(values[column] for column in summed))])
        totals.update({column: values[column] for column in columns})
    grand = sum(totals[column] for column in summed)
    if abs(grand - own[3]) > 1e-12:
        raise Failure(f"power by clock adds up to {grand * 1e3:.6f} mW, the top's cells to {own[3] * 1e3:.6f} mW")
    periods = ", ".join(f"{clock} {period:g} ns" for clock, period in clocks.items())
    table(f"Table 8. Power of the top's own cells in mW by clock domain ({periods}). A data cell takes "
          f"the clock of every register it loads, or else of every register it reads, and is mixed "
          f"where they differ. A clock network's cells go by the clock at their output.",
          ["Domain"] + [column[0].upper() + column[1:] for column in columns] + ["Total"], rows,
          ["Top's own cells"] + [mw(totals[column]) for column in columns] + [mw(grand)])

    # Small groups are folded into one row
    rows, rest, rest_cells = [], 0.0, 0
    for what, value in missed.most_common():
        if value >= 5e-7:
            rows.append([what, missed_cells[what], mw(value)])
        else:
            rest += value
            rest_cells += missed_cells[what]
    rows.append([f"{len(missed) - len(rows)} other sets, each under 0.0005 mW", rest_cells, mw(rest)])
    table("Table 9. Data cells of the final netlist that no single unit explains, by the units met.",
          ["Units met", "Cells", "Power"], rows,
          ["Total", sum(missed_cells.values()), mw(sum(missed.values()))])

    labels = [label for label in dict.fromkeys(SHORT.values()) if any(counter[label] for counter in classes.values())]
    if any(counter["other"] for counter in classes.values()):
        labels.append("other")
    keys = unit_rows(units) + [("spares",), ("diodes",), ("clock mux gates",), ("clock tree leaves",),
                               ("clock tree above the leaves",), ("unattributed",)]
    unknown = set(classes) - set(keys)
    if unknown:
        raise Failure(f"final cells: units outside the RTL: {sorted(unknown)}")
    rows, totals = [], collections.Counter()
    for key in keys:
        rows.append([unit_name(key)] + [classes[key][label] for label in labels] +
                    [sum(classes[key].values())])
        totals.update(classes[key])
    placed = sum(totals.values())
    if placed != sum(1 for kind in kinds if kind not in ("partition", "macro")):
        raise Failure("final cells by unit do not add up")
    table("Table 10. Standard cells of the final netlist by unit and by the class of their names as in "
          "Table 5: timing and design repair buffers, hold cells, tie cells, port buffers, clock tree, "
          "trunk and delay cells, spares and diodes.",
          ["Unit"] + labels + ["Cells"], rows,
          ["Total"] + [totals[label] for label in labels] + [placed])

    kinds_of_partition = collections.Counter()
    for name, (master, internal, switching, leakage, value) in partition.items():
        if re.match(r"(clkbuf_|clkload|clock_)", name):
            kind = "clock tree buffers"
        elif re.search(r"gcp", master):
            kind = "clock gates"
        elif master == SRAM:
            kind = "SRAMs"
        elif re.search(r"df", master):
            kind = "registers"
        else:
            kind = "other cells"
        kinds_of_partition[kind] += value
    rows = [[kind, mw(value), mw(len(partitions) * value)] for kind, value in kinds_of_partition.most_common()]
    table(f"Table 11. Power of a partition in mW from its own run, by kind of cell (names and masters).",
          ["Kind", "One partition", f"{len(partitions)} partitions"], rows,
          ["Total", mw(each[3]), mw(len(partitions) * each[3])])

    top_registers = [name for name in registers if kinds[graph.index[name]] == "register"]
    print(f"Clock pins of the top's {len(top_registers)} registers: "
          f"{mw(sum(registers[name][1][0] for name in top_registers))} mW with every data pin still, "
          f"against {mw(sum(block[name][1] for name in top_registers))} mW of internal power at the "
          f"sign-off workload.")
    print()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells and power of the block by unit, step and clock")
    parser.add_argument("build", help="build folder of a level, e.g. /var/cache/deneb-rel11")
    parser.add_argument("run", help="sign-off run folder of the block")
    parser.add_argument("--partition-run", help="sign-off run of the partition (RUN/../tone_chan)")
    parser.add_argument("--layout-tool", default=os.environ.get("OPENROAD_EXE", "openroad"),
                        help="tool that reads the stage databases (OPENROAD_EXE)")
    parser.add_argument("--timer", default="openroad", help="tool that times the sign-off database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the tools' dumps and logs (a temporary one)")
    parser.add_argument("--sram", default="RM_IHPSG13_2P_512x32_c2_bm_bist",
                        help="SRAM macro of the build's memory option")
    arguments = parser.parse_args()
    global SRAM
    SRAM = arguments.sram
    build = os.path.abspath(arguments.build)
    run = os.path.abspath(arguments.run)
    partition_run = os.path.abspath(arguments.partition_run or os.path.join(run, "..", PARTITION))

    try:
        work = arguments.work or tempfile.mkdtemp(prefix="area_power.")
        os.makedirs(work, exist_ok=True)
        print(f"Build {build}, sign-off runs {run} and {partition_run}")
        print()
        paths, cells = libraries(build)
        units, synthesized = synthesis_cells(build, cells, paths[0])
        stage_cells(build, cells, arguments.layout_tool, arguments.threads, work, run)
        power(build, run, partition_run, units, synthesized, arguments.timer, arguments.threads, work)
    except (Failure, netlist.NetlistError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"area_power: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
