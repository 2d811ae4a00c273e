#!/usr/bin/env python3
# ============================================================================
# notes_figures.py
# Physical figures of the integration notes as tables
# ============================================================================

import argparse
import difflib
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

from check_views import Unreadable, parse_liberty, read_def_pins, read_lef_macro
from notes_fill import fill_layers

BLOCK = "deneb_bfa"
PARTITION = "tone_chan"
LEVELS = (PARTITION, BLOCK)
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("north", "south", "west", "east")
MODES = ("hr", "lr", "shift")
SCALE = 1000


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def build_inputs():
    """Every file of the build that the tables read, relative to the build folder."""
    inputs = {}
    for level in LEVELS:
        reports = f"{level}/orfs/reports/ihp-sg13g2/{level}/base"
        inputs[f"def {level}"] = f"{level}/final/{level}.def"
        inputs[f"lef {level}"] = f"{level}/abstract/{level}.lef"
        inputs[f"report {level}"] = f"signoff/{level}/report.json"
        inputs[f"chains {level}"] = f"checks/scan/{level}/chains.txt"
        inputs[f"clocks {level}"] = f"checks/scan/{level}/clocks.txt"
        inputs[f"scan report {level}"] = f"{reports}/scan_chains.rpt"
        inputs[f"spares {level}"] = f"{reports}/spare_cells.rpt"
        inputs[f"eco {level}"] = f"{reports}/eco.rpt"
        inputs[f"fill {level}"] = f"notes/work/fill_{level}.txt"
    inputs["gds"] = f"{BLOCK}/final/{BLOCK}.gds"
    inputs[f"gds {PARTITION}"] = f"{PARTITION}/final/{PARTITION}.gds"
    inputs[f"gds {BLOCK}"] = inputs["gds"]
    for mode in MODES:
        inputs[f"view {mode}"] = f"handoff/{BLOCK}/lib/{BLOCK}_{mode}_typ.lib"
    inputs["gds extents"] = "notes/work/gds_extents.txt"
    inputs["area power"] = "notes/work/area_power/area_power.txt"
    return inputs


def repository_inputs():
    """Files of the repository that the tables read, relative to it."""
    return {"constraints": f"constraints/{BLOCK}.sdc"}


class Sources:
    def __init__(self, arguments):
        self.root = os.path.abspath(arguments.root)
        self.build = os.path.abspath(arguments.build)
        self.kits = []
        for entry in arguments.kit:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise Failure(f"--kit takes NAME=PATH, not '{entry}'")
            self.kits.append((name, os.path.abspath(path)))
        self.paths = {key: os.path.join(self.build, path) for key, path in build_inputs().items()}
        self.paths.update({key: os.path.join(self.root, path) for key, path in repository_inputs().items()})
        self.paths["cell lef"] = os.path.abspath(arguments.cell_lef)
        self.paths["sram lef"] = os.path.abspath(arguments.sram_lef)
        self.paths["layer map"] = os.path.abspath(arguments.layer_map)
        self.paths["fill layers"] = os.path.abspath(arguments.fill_layers)
        missing = [path for path in self.paths.values() if not os.path.isfile(path)]
        if missing:
            raise Failure("missing input: " + ", ".join(self.shown(path) for path in missing))

    def __getitem__(self, key):
        return self.paths[key]

    def shown(self, path):
        """A path as the table headers give it, without the machine's folders."""
        relative = os.path.relpath(path, self.root)
        if not relative.startswith(".."):
            return relative
        for name, folder in self.kits:
            relative = os.path.relpath(path, folder)
            if not relative.startswith(".."):
                return f"${name}/{relative}"
        raise Failure(f"{path} lies outside the repository and every kit folder")


# ----------------------------------------------------------------------------
# Numbers and names
# ----------------------------------------------------------------------------

def um(value):
    """Database units as um, with two decimals or three where the third is used."""
    text = f"{value / SCALE:,.3f}"
    return text[:-1] if text.endswith("0") else text


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def plain(name):
    return name.replace("\\", "")


def literal(name):
    return f"``{name}``"


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def natural(name):
    base, bit = split_bit(name)
    return (base, -1 if bit is None else bit)


def runs(numbers):
    """Sorted integers with runs of three or more written as 'a to b'."""
    numbers = sorted(set(numbers))
    parts = []
    start = 0
    while start < len(numbers):
        end = start
        while end + 1 < len(numbers) and numbers[end + 1] == numbers[end] + 1:
            end += 1
        if end - start >= 2:
            parts.append(f"{numbers[start]} to {numbers[end]}")
        else:
            parts.extend(str(number) for number in numbers[start:end + 1])
        start = end + 1
    return ", ".join(parts)


def pattern(centres):
    """Centres as runs of one pitch, 'c + p k, k = 0 to n', and single values."""
    centres = sorted(centres)
    parts = []
    start = 0
    while start < len(centres):
        end = start
        if start + 2 < len(centres):
            step = centres[start + 1] - centres[start]
            while end + 1 < len(centres) and centres[end + 1] - centres[end] == step:
                end += 1
        if end - start >= 2:
            parts.append(f"{um(centres[start])} + {um(step)} k, k = 0 to {end - start}")
            start = end + 1
        else:
            parts.append(um(centres[start]))
            start += 1
    return "; ".join(parts)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ (?:SOURCE|WEIGHT) \S+)*)"
                       r"(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)| \+ UNPLACED)"
                       r"((?: \+ (?:SOURCE|WEIGHT|HALO) [^+;]+)*) ;$")


def read_def(path):
    """Die, rows, placed components and special nets of a DEF."""
    design = {"scale": None, "die": None, "rows": [], "components": {}, "special": []}
    section = None
    expected = 0
    statement = ""
    counted = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                head = re.match(r"([A-Z]+) (\d+) ;$", text)
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    corners = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not corners:
                        raise Failure(f"{path}:{number}: die area not read: {text}")
                    design["die"] = tuple(int(value) for value in corners.groups())
                elif text.startswith("ROW "):
                    row = ROW.match(text)
                    if not row:
                        raise Failure(f"{path}:{number}: row not read: {text}")
                    name, site, x, y, _, across, up, step_x, _ = row.groups()
                    if int(up) != 1:
                        raise Failure(f"{path}:{number}: row {name} is {up} sites high, which is not read")
                    design["rows"].append({"site": site, "x": int(x), "y": int(y), "sites": int(across),
                                           "step": int(step_x)})
                elif head:
                    section, expected, counted = head.group(1), int(head.group(2)), 0
                continue
            if text == f"END {section}":
                if section in ("COMPONENTS", "SPECIALNETS") and counted != expected:
                    raise Failure(f"{path}: {counted} {section.lower()} read, the section gives {expected}")
                section = None
                continue
            if section not in ("COMPONENTS", "SPECIALNETS"):
                continue
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            counted += 1
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    raise Failure(f"{path}:{number}: component not read: {statement[:100]}")
                name = plain(match.group(1))
                status = match.group(4)
                design["components"][name] = {
                    "master": match.group(2), "status": status,
                    "x": int(match.group(5)) if status else None, "y": int(match.group(6)) if status else None,
                    "orient": match.group(7)}
            else:
                design["special"].append((number, statement))
            statement = ""
    if section is not None:
        raise Failure(f"{path}: ends inside section {section}")
    if design["scale"] != SCALE:
        raise Failure(f"{path}: {design['scale']} units a micron, where {SCALE} are read")
    if design["die"] is None or design["die"][:2] != (0, 0):
        raise Failure(f"{path}: no die area at the origin")
    if not design["rows"] or not design["components"] or not design["special"]:
        raise Failure(f"{path}: no rows, components or special nets")
    return design


WIRE_HEAD = re.compile(r"(\S+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*) (.*)$")
WIRE_ITEM = re.compile(r"\s*(?:\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)|([A-Za-z_][\w.\-\[\]$]*))")


def special_wiring(path, number, statement):
    """Segments and vias of one special net."""
    match = re.match(r"- (\S+) (.*);$", statement)
    if not match:
        raise Failure(f"{path}:{number}: special net not read: {statement[:100]}")
    net = plain(match.group(1))
    body = match.group(2)
    other = re.search(r"\+ (RECT|POLYGON|VIA) ", body)
    if other:
        raise Failure(f"{path}:{number}: {net} has a {other.group(1)} shape, which is not read")
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER) |\bNEW ", body)
    if len(pieces) < 2:
        raise Failure(f"{path}:{number}: {net} has no routing")
    segments = []
    vias = []
    for piece in pieces[1:]:
        piece = re.sub(r"\s*\+ (?:USE|SOURCE|WEIGHT) \S+", "", piece).strip()
        head = WIRE_HEAD.match(piece)
        if not head:
            raise Failure(f"{path}:{number}: {net} wiring not read: {piece[:80]}")
        layer, width, options, rest = head.groups()
        shape = re.search(r"\+ SHAPE (\S+)", options)
        shape = shape.group(1) if shape else "none"
        position = 0
        last = None
        while position < len(rest):
            item = WIRE_ITEM.match(rest, position)
            if not item or item.end() == position:
                raise Failure(f"{path}:{number}: {net} wiring not read at '{rest[position:position + 40]}'")
            position = item.end()
            if item.group(3):
                if last is None or item.group(3) in ("DO", "BY", "STEP", "MASK", "VIRTUAL", "RECT"):
                    raise Failure(f"{path}:{number}: {net} wiring not read at {item.group(3)}")
                vias.append((layer, item.group(3), last))
                continue
            x = last[0] if item.group(1) == "*" else int(item.group(1))
            y = last[1] if item.group(2) == "*" else int(item.group(2))
            if last is not None:
                segments.append((layer, int(width), shape, last, (x, y)))
            last = (x, y)
    return net, segments, vias


def strap_groups(design, path):
    """Segments of the special nets grouped by net, layer, shape, width and direction."""
    groups = defaultdict(list)
    vias = Counter()
    for number, statement in design["special"]:
        net, segments, net_vias = special_wiring(path, number, statement)
        for layer, width, shape, start, end in segments:
            if start[1] == end[1] and start[0] != end[0]:
                direction, centre, low, high = "horizontal", start[1], min(start[0], end[0]), max(start[0], end[0])
            elif start[0] == end[0] and start[1] != end[1]:
                direction, centre, low, high = "vertical", start[0], min(start[1], end[1]), max(start[1], end[1])
            else:
                raise Failure(f"{path}:{number}: {net} has a segment from {start} to {end}, which is not read")
            groups[(net, layer, shape, width, direction)].append((centre, low, high))
        for layer, via, _ in net_vias:
            vias[(net, via, layer)] += 1
    if not groups:
        raise Failure(f"{path}: no supply segments")
    return groups, vias


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def site_sizes(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    sizes = {}
    for name, body in re.findall(r"\bSITE\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (round(float(size.group(1)) * SCALE), round(float(size.group(2)) * SCALE))
    if not sizes:
        raise Failure(f"{path}: no site with a size")
    return sizes


def macro_size(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if len(names) != 1 or not size:
        raise Failure(f"{path}: {len(names)} macros, or no size")
    return names[0], (round(float(size.group(1)) * SCALE), round(float(size.group(2)) * SCALE))


def read_layer_order(path):
    """Drawn metal layers of the kit's map in its order, with their GDS numbers."""
    layers = {}
    for line in open(path):
        words = line.split()
        if line.startswith("#") or len(words) != 4:
            continue
        if "NET" in words[1].split(","):
            layers[words[0]] = (int(words[2]), int(words[3]))
    if not layers:
        raise Failure(f"{path}: no drawn layers")
    return layers


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    if not rows:
        raise Failure(f"empty table ({', '.join(header)})")
    rows = [[str(cell) for cell in row] for row in rows]
    for row in rows:
        if len(row) != len(header) or not row[0]:
            raise Failure(f"table row {row} does not fit the columns {header}")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


class Writer:
    def __init__(self, sources, memory):
        self.sources = sources
        self.command = "make notes-figures" + ("" if memory == "512x32" else f" MEMORY={memory}")
        self.files = {}

    def add(self, name, description, inputs, lines, note=None):
        header = [".. " + "=" * 76, f".. {name}", f".. {description}", ".. " + "=" * 76, "",
                  f".. Generated by scripts/notes_figures.py with '{self.command}'.", ".. Inputs:"]
        header += [f"..    {self.sources.shown(self.sources[key])}" for key in inputs]
        if note:
            header += [f".. {text}" for text in note]
        self.files[name] = "\n".join(header + [""] + lines) + "\n"


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def core_of(design, path, sites):
    names = {row["site"] for row in design["rows"]}
    if len(names) != 1 or next(iter(names)) not in sites:
        raise Failure(f"{path}: rows of sites {sorted(names)}, one site of the cell LEF is read")
    site = next(iter(names))
    width, height = sites[site]
    for row in design["rows"]:
        if row["step"] != width:
            raise Failure(f"{path}: a row at y {um(row['y'])} steps {um(row['step'])}, its site is {um(width)} wide")
    left = min(row["x"] for row in design["rows"])
    bottom = min(row["y"] for row in design["rows"])
    right = max(row["x"] + row["sites"] * row["step"] for row in design["rows"])
    top = max(row["y"] for row in design["rows"]) + height
    levels = len({row["y"] for row in design["rows"]})
    return site, (width, height), (left, bottom, right, top), levels


def outline_rows(level, design, path, sites, macros):
    die = design["die"]
    site, size, core, levels = core_of(design, path, sites)
    rows = [[level, "die", "", f"{um(die[2])} x {um(die[3])} ({die[2] * die[3] / SCALE ** 2:,.0f} um2)", ""],
            [level, "core", "", f"({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])})", ""],
            [level, "rows", site, f"{levels} rows of {um(size[0])} x {um(size[1])} sites, "
                                  f"{len(design['rows']):,} row segments", ""]]
    placed = sorted((name, component) for name, component in design["components"].items()
                    if component["master"] in macros)
    if not placed:
        raise Failure(f"{path}: no macro of {', '.join(sorted(macros))}")
    for name, component in placed:
        if component["status"] not in ("FIXED", "PLACED", "FIRM"):
            raise Failure(f"{path}: macro {name} is not placed")
        width, height = macros[component["master"]]
        rows.append([level, literal(name), f"{component['master']} ({um(width)} x {um(height)})",
                     f"lower left ({um(component['x'])}, {um(component['y'])})", component["orient"]])
    return rows


def outline_table(writer, sources, designs, lefs, sites, sram):
    partition_size = lefs[PARTITION]["size"]
    if designs[PARTITION]["die"][2:] != partition_size:
        raise Failure(f"the partition's DEF die {designs[PARTITION]['die'][2:]} differs from its LEF size "
                      f"{partition_size}")
    rows = outline_rows(BLOCK, designs[BLOCK], sources[f"def {BLOCK}"], sites,
                        {PARTITION: partition_size, sram[0]: sram[1]})
    rows += outline_rows(PARTITION, designs[PARTITION], sources[f"def {PARTITION}"], sites, {sram[0]: sram[1]})
    partitions = [row for row in rows if row[2].startswith(PARTITION)]
    if not partitions:
        raise Failure(f"{sources.shown(sources[f'def {BLOCK}'])}: no instance of {PARTITION}")
    writer.add("outline.rst", "Outline, partitions and SRAMs of both levels",
               [f"def {BLOCK}", f"def {PARTITION}", f"lef {PARTITION}", "sram lef", "cell lef"],
               table(["Level", "Item", "Master", "Value", "Orient"], rows))


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def compare_views(design_pins, lef, def_path, lef_path):
    """The DEF's pins against the LEF's: names, directions, uses and shapes."""
    problems = []
    if design_pins["die"] != lef["size"] or design_pins["origin"] != (0, 0):
        problems.append(f"die {design_pins['die']} against the LEF's size {lef['size']}")
    only_def = sorted(set(design_pins["pins"]) - set(lef["pins"]), key=natural)
    only_lef = sorted(set(lef["pins"]) - set(design_pins["pins"]), key=natural)
    if only_def:
        problems.append(f"{counted(len(only_def), 'pin')} only in the DEF: {' '.join(only_def[:8])}")
    if only_lef:
        problems.append(f"{counted(len(only_lef), 'pin')} only in the LEF: {' '.join(only_lef[:8])}")
    shapes, turned = [], []
    for name in sorted(set(design_pins["pins"]) & set(lef["pins"]), key=natural):
        ours, theirs = design_pins["pins"][name], lef["pins"][name]
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            shapes.append(name)
        if ours["direction"] != theirs["direction"] or \
                (ours["use"] in SUPPLY_USES) != (theirs["use"] in SUPPLY_USES):
            turned.append(name)
    if shapes:
        problems.append(f"{counted(len(shapes), 'pin')} with other shapes: {' '.join(shapes[:8])}")
    if turned:
        problems.append(f"{counted(len(turned), 'pin')} with another direction or use: {' '.join(turned[:8])}")
    if problems:
        raise Failure(f"the DEF {def_path} and the LEF {lef_path} disagree: " + "; ".join(problems))


def edge_of(name, rect, die):
    touched = [edge for edge, hit in (("north", rect[3] == die[1]), ("south", rect[1] == 0),
                                      ("west", rect[0] == 0), ("east", rect[2] == die[0])) if hit]
    if len(touched) != 1:
        raise Failure(f"pin {name} touches {len(touched)} edges of the die")
    return touched[0]


def signal_pins(design_pins):
    pins = []
    for name, pin in design_pins["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise Failure(f"signal pin {name} has {len(pin['shapes'])} shapes, one is read")
        layer, rect = pin["shapes"][0]
        edge = edge_of(name, rect, design_pins["die"])
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        along = centre[0] if edge in ("north", "south") else centre[1]
        pins.append({"name": name, "direction": pin["direction"], "layer": layer, "rect": rect,
                     "edge": edge, "centre": centre, "along": along})
    if not pins:
        raise Failure("no signal pins")
    return pins


def half_um(value):
    """A centre, which may fall on half a database unit."""
    return um(value) if value == int(value) else f"{value / SCALE:,.4f}"


def pin_tables(writer, pins):
    bits = defaultdict(list)
    for pin in pins:
        base, bit = split_bit(pin["name"])
        if bit is not None:
            bits[base].append(bit)
    groups = defaultdict(list)
    for pin in pins:
        groups[(pin["edge"], split_bit(pin["name"])[0], pin["layer"])].append(pin)
    rows = []
    for (edge, base, layer), members in sorted(groups.items(), key=lambda item: (
            EDGES.index(item[0][0]), min(pin["along"] for pin in item[1]), item[0][1], item[0][2])):
        label = f"{base}[{max(bits[base])}:{min(bits[base])}]" if base in bits else base
        axis = "x" if edge in ("north", "south") else "y"
        values = sorted(pin["along"] for pin in members)
        where = ", ".join(half_um(value) for value in values) if len(values) <= 2 else \
            f"{half_um(values[0])} to {half_um(values[-1])}"
        rows.append([literal(label), edge, layer, len(members), f"{axis} {where}"])
    writer.add("pins.rst", "Signal pins of the block by edge, port and layer",
               [f"def {BLOCK}", f"lef {BLOCK}"],
               table(["Ports", "Edge", "Layer", "Pins", "Centres (um)"], rows))

    rows = []
    for pin in sorted(pins, key=lambda pin: natural(pin["name"])):
        rect = pin["rect"]
        rows.append([literal(pin["name"]), pin["direction"], pin["edge"], pin["layer"], half_um(pin["centre"][0]),
                     half_um(pin["centre"][1]), f"{um(rect[2] - rect[0])} x {um(rect[3] - rect[1])}"])
    writer.add("pin_positions.rst", "Position of every signal pin bit of the block",
               [f"def {BLOCK}", f"lef {BLOCK}"],
               table(["Pin", "Direction", "Edge", "Layer", "Centre x (um)", "Centre y (um)", "Shape (um)"], rows))


# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

def read_extents(path, sources, layers, die):
    extents = {}
    digest = None
    ended = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "source" and len(words) == 3:
            digest = words[2]
        elif words[0] == "cell" and len(words) == 6:
            box = tuple(int(word) for word in words[2:])
            if box != (0, 0) + die:
                raise Failure(f"{path}:{number}: cell {words[1]} spans {box}, the DEF's die is {die}")
        elif words[0] == "layer" and len(words) == 8 and words[4] != "empty":
            extents[words[1]] = tuple(int(word) for word in words[4:])
        elif words[0] == "layer" and len(words) == 5 and words[4] == "empty":
            raise Failure(f"{path}:{number}: no drawn shape on {words[1]}")
        elif words[0] == "end" and len(words) == 2:
            ended = int(words[1])
        else:
            raise Failure(f"{path}:{number}: line not read: {line.strip()}")
    if ended is None or ended != len(extents):
        raise Failure(f"{path}: incomplete ({len(extents)} layers, end line {ended})")
    sha = hashlib.sha256()
    with open(sources["gds"], "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    if digest != sha.hexdigest():
        raise Failure(f"{path} was measured on another GDS than {sources.shown(sources['gds'])}")
    missing = [layer for layer in layers if layer not in extents]
    if missing:
        raise Failure(f"{path}: no extents of {' '.join(missing)}")
    return extents


def obstruction_text(rects, size):
    if not rects:
        return "none"
    if rects == [(0, 0) + size]:
        return "whole outline"
    share = 100.0 * union_area(rects) / (size[0] * size[1])
    return f"{len(rects)} rectangles, {share:.1f}% of the outline"


def blockage_table(writer, sources, lefs, layers, extents):
    size = lefs[BLOCK]["size"]
    edge_layers = defaultdict(set)
    for name, pin in lefs[BLOCK]["pins"].items():
        for layer, rect in pin["shapes"]:
            for edge, hit in (("north", rect[3] == size[1]), ("south", rect[1] == 0),
                              ("west", rect[0] == 0), ("east", rect[2] == size[0])):
                if hit:
                    edge_layers[edge].add(layer)
    rows = []
    for layer in layers:
        box = extents[layer]
        distances = {"west": box[0], "east": size[0] - box[2], "south": box[1], "north": size[1] - box[3]}
        if min(distances.values()) < 0:
            raise Failure(f"drawn {layer} reaches outside the outline: {box}")
        cells = ["pins" if layer in edge_layers[edge] else um(distances[edge]) for edge in ("west", "east", "south",
                                                                                             "north")]
        rows.append([layer, obstruction_text(lefs[BLOCK]["obstructions"].get(layer, []), size),
                     obstruction_text(lefs[PARTITION]["obstructions"].get(layer, []), lefs[PARTITION]["size"])]
                    + cells)
    others = sorted((set(lefs[BLOCK]["obstructions"]) | set(lefs[PARTITION]["obstructions"])) - set(layers))
    for layer in others:
        rows.append([layer, obstruction_text(lefs[BLOCK]["obstructions"].get(layer, []), size),
                     obstruction_text(lefs[PARTITION]["obstructions"].get(layer, []), lefs[PARTITION]["size"]),
                     "", "", "", ""])
    writer.add("blockages.rst", "LEF obstructions and drawn metal near the edges",
               [f"lef {BLOCK}", f"lef {PARTITION}", "gds", "layer map"],
               table(["Layer", "Block obstruction", "Partition obstruction", "West (um)", "East (um)",
                      "South (um)", "North (um)"], rows),
               note=["Each edge distance is that of the nearest drawn shape of the layer in the merged GDS,",
                     "as scripts/notes_gds.py measures it."])


# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

def supply_rows(level, design_pins):
    rows = []
    for net in sorted(name for name, pin in design_pins["pins"].items() if pin["use"] in SUPPLY_USES):
        straps = defaultdict(list)
        for layer, rect in design_pins["pins"][net]["shapes"]:
            width, height = rect[2] - rect[0], rect[3] - rect[1]
            if width > height:
                straps[(layer, "horizontal", height, rect[1] + rect[3])].append((rect[0], rect[2]))
            elif height > width:
                straps[(layer, "vertical", width, rect[0] + rect[2])].append((rect[1], rect[3]))
            else:
                raise Failure(f"{level}: supply pin {net} has a square shape, which is not read")
        kinds = defaultdict(list)
        for (layer, direction, width, doubled), spans in straps.items():
            if doubled % 2:
                raise Failure(f"{level}: supply pin {net} has a strap centred on half a database unit")
            extent = " and ".join(f"{um(low)} to {um(high)}" for low, high in sorted(spans))
            kinds[(layer, direction, width, extent)].append(doubled // 2)
        for (layer, direction, width, extent), centres in sorted(kinds.items(),
                                                                 key=lambda item: (item[0][0], min(item[1]))):
            axis, other = ("y", "x") if direction == "horizontal" else ("x", "y")
            rows.append([level, net, layer, direction, um(width), len(centres), f"{axis} {pattern(centres)}",
                         f"{other} {extent}"])
    if not rows:
        raise Failure(f"{level}: no supply pins")
    return rows


def most_common_step(centres):
    steps = Counter(high - low for low, high in zip(centres, centres[1:]))
    if not steps:
        return ""
    best = max(steps.values())
    return um(min(step for step, count in steps.items() if count == best))


def supply_tables(writer, designs_pins, designs, sources):
    rows = []
    for level in (BLOCK, PARTITION):
        rows += supply_rows(level, designs_pins[level])
    writer.add("supply_pins.rst", "Supply pins of both levels",
               [f"def {BLOCK}", f"lef {BLOCK}", f"def {PARTITION}", f"lef {PARTITION}"],
               table(["Level", "Net", "Layer", "Direction", "Width (um)", "Straps", "Centres (um)", "Extent (um)"],
                     rows))

    strap_rows, via_rows = [], []
    for level in (BLOCK, PARTITION):
        groups, vias = strap_groups(designs[level], sources.shown(sources[f"def {level}"]))
        for (net, layer, shape, width, direction), segments in sorted(groups.items()):
            centres = sorted({segment[0] for segment in segments})
            low = min(segment[1] for segment in segments)
            high = max(segment[2] for segment in segments)
            axis = "x" if direction == "horizontal" else "y"
            strap_rows.append([level, net, layer, shape.lower(), direction, um(width), len(centres), len(segments),
                               most_common_step(centres), f"{axis} {um(low)} to {um(high)}"])
        for (net, via, layer), count in sorted(vias.items()):
            via_rows.append([level, net, layer, via, f"{count:,}"])
    writer.add("supply_straps.rst", "Supply straps of both levels from the special nets",
               [f"def {BLOCK}", f"def {PARTITION}"],
               table(["Level", "Net", "Layer", "Shape", "Direction", "Width (um)", "Lines", "Segments",
                      "Pitch (um)", "Span (um)"], strap_rows),
               note=["Lines counts the distinct centre lines, and the pitch is the most common step between",
                     "neighbouring lines of the same net."])
    writer.add("supply_vias.rst", "Supply vias of both levels from the special nets",
               [f"def {BLOCK}", f"def {PARTITION}"],
               table(["Level", "Net", "From layer", "Via", "Count"], via_rows))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+(\d+)\s+([01])\s+(\S+)\s*", line)
        if not match:
            raise Failure(f"{path}:{number}: line not read: {line.strip()}")
        chain_in, chain_out, length, invert, clock = match.groups()
        chains[int(chain_out)] = {"in": int(chain_in), "length": int(length), "invert": invert == "1", "clock": clock}
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


def read_clocks(path):
    sources, registers = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) >= 3 and words[0] == "clock":
            sources[words[1]] = set(words[2:])
        elif len(words) >= 3 and words[0] == "register":
            registers[plain(words[1]).rsplit("/", 1)[0]] = set(words[2:])
        else:
            raise Failure(f"{path}:{number}: line not read: {line.strip()}")
    if not sources or not registers:
        raise Failure(f"{path}: no clocks or no registers")
    return sources, registers


def read_scan_report(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["port", "domain", "flops", "first", "..", "last"]:
        raise Failure(f"{path}: header not read")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)", line.strip())
        if not match:
            raise Failure(f"{path}:{number}: line not read: {line.strip()}")
        chains[int(match.group(1))] = {"domain": plain(match.group(2)), "length": int(match.group(3)),
                                       "first": plain(match.group(4)), "last": plain(match.group(5))}
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


def shift_clocks(clocks, name, where):
    sources, registers = clocks
    if name not in registers:
        raise Failure(f"{where}: {name} has no clock in the chain trace's clock list")
    found = set()
    for clock in registers[name]:
        if clock not in sources:
            raise Failure(f"{where}: clock {clock} of {name} has no source")
        found |= sources[clock]
    return found


def check_report(level, chains, report, clocks, where):
    for chain_out, flow in sorted(report.items()):
        if chain_out not in chains:
            raise Failure(f"{where}: scan_out[{chain_out}] of the flow's report is not in the chain trace")
        traced = chains[chain_out]
        if traced["length"] != flow["length"]:
            raise Failure(f"{where}: scan_out[{chain_out}] holds {flow['length']} flops in the flow's report and "
                          f"{traced['length']} in the chain trace")
        for flop in (flow["first"], flow["last"]):
            if shift_clocks(clocks, flop, where) != {traced["clock"]}:
                raise Failure(f"{where}: {flop} of scan_out[{chain_out}] shifts on "
                              f"{sorted(shift_clocks(clocks, flop, where))}, the chain trace gives {traced['clock']}")
        if flow["domain"] in clocks[0] and clocks[0][flow["domain"]] != {traced["clock"]}:
            raise Failure(f"{where}: scan_out[{chain_out}] is in domain {flow['domain']} of the flow's report, "
                          f"the chain trace shifts it on {traced['clock']}")


def scan_table(writer, sources, designs):
    chains, reports, clocks = {}, {}, {}
    for level in LEVELS:
        chains[level] = read_chains(sources[f"chains {level}"])
        reports[level] = read_scan_report(sources[f"scan report {level}"])
        clocks[level] = read_clocks(sources[f"clocks {level}"])
    where = f"{PARTITION} scan chains"
    if set(chains[PARTITION]) != set(reports[PARTITION]):
        raise Failure(f"{where}: outputs {sorted(reports[PARTITION])} in the flow's report, "
                      f"{sorted(chains[PARTITION])} in the chain trace")
    check_report(PARTITION, chains[PARTITION], reports[PARTITION], clocks[PARTITION], where)

    where = f"{BLOCK} scan chains"
    check_report(BLOCK, chains[BLOCK], reports[BLOCK], clocks[BLOCK], where)
    instances = sum(1 for component in designs[BLOCK]["components"].values() if component["master"] == PARTITION)
    through = {chain_out: chain for chain_out, chain in chains[BLOCK].items() if chain_out not in reports[BLOCK]}
    expected = Counter({length: count * instances for length, count in
                        Counter(chain["length"] for chain in chains[PARTITION].values()).items()})
    if Counter(chain["length"] for chain in through.values()) != expected:
        raise Failure(f"{where}: the chains through the partitions hold {sorted(chain['length'] for chain in through.values())} "
                      f"flops, {instances} partitions of chains {sorted(chain['length'] for chain in chains[PARTITION].values())}")

    groups = defaultdict(list)
    for level, label, members in ((PARTITION, PARTITION, chains[PARTITION]),
                                  (BLOCK, f"{BLOCK}, through the partitions", through),
                                  (BLOCK, f"{BLOCK}, top", {key: value for key, value in chains[BLOCK].items()
                                                           if key in reports[BLOCK]})):
        for chain_out, chain in members.items():
            if chain["in"] != chain_out:
                raise Failure(f"{level}: the chain from scan_in[{chain['in']}] leaves at scan_out[{chain_out}]")
            groups[(label, chain["clock"], chain["length"], chain["invert"])].append(chain_out)
    rows = []
    order = [PARTITION, f"{BLOCK}, through the partitions", f"{BLOCK}, top"]
    for (label, clock, length, invert), outputs in sorted(groups.items(), key=lambda item: (
            order.index(item[0][0]), min(item[1]))):
        rows.append([label, runs(outputs), literal(clock), f"{length}" + (", inverting" if invert else "")])
    writer.add("scan_chains.rst", "Scan chains of both levels by clock and length",
               [f"chains {PARTITION}", f"clocks {PARTITION}", f"scan report {PARTITION}",
                f"chains {BLOCK}", f"clocks {BLOCK}", f"scan report {BLOCK}", f"def {BLOCK}"],
               table(["Level", "Chains", "Shift clock", "Flops each"], rows))


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def read_spares(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["group", "region", "x", "y", "clock"]:
        raise Failure(f"{path}: header not read")
    groups, summary = [], None
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(spare_(\d+)_(\d+))\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)", line.strip())
        total = re.fullmatch(r"# (\d+) groups \(\d+ in the logic, \d+ in the band\), (\d+) cells, [\d.]+ um2, "
                             r"flops by clock net: .*", line.strip())
        if match:
            groups.append({"name": match.group(1), "column": int(match.group(2)), "row": int(match.group(3)),
                           "x": round(float(match.group(5)) * SCALE), "y": round(float(match.group(6)) * SCALE),
                           "net": plain(match.group(7))})
        elif total and summary is None:
            summary = (int(total.group(1)), int(total.group(2)))
        else:
            raise Failure(f"{path}:{number}: line not read: {line.strip()}")
    if not groups or summary is None or summary[0] != len(groups):
        raise Failure(f"{path}: {len(groups)} groups listed, summary {summary}")
    return groups, summary[1]


def spare_rows(level, groups, cells, design, clocks, where):
    members = defaultdict(list)
    for name, component in design["components"].items():
        match = re.match(r"(spare_\d+_\d+)_", name)
        if match:
            members[match.group(1)].append(component)
    if sum(len(members[group["name"]]) for group in groups) != cells or len(members) != len(groups):
        raise Failure(f"{where}: the DEF holds {sum(len(items) for items in members.values())} spare cells in "
                      f"{len(members)} groups, the report {cells} in {len(groups)}")
    row_ys = {row["y"] for row in design["rows"]}
    registers = clocks[1]
    by_row = defaultdict(list)
    for group in groups:
        placed = members[group["name"]]
        if min(component["x"] for component in placed) != group["x"] or \
                {component["y"] for component in placed} != {group["y"]} or group["y"] not in row_ys:
            raise Failure(f"{where}: {group['name']} is not placed in the DEF where the report puts it")
        flops = [clock for name, clock in registers.items() if name.startswith(group["name"] + "_")]
        if len(flops) != 1 or len(flops[0]) != 1:
            raise Failure(f"{where}: {group['name']} has {len(flops)} clocked cells in the chain trace's clock list")
        by_row[group["row"]].append((group, next(iter(flops[0]))))
    rows = []
    for row_index, entries in sorted(by_row.items()):
        ys = {group["y"] for group, _ in entries}
        if len(ys) != 1:
            raise Failure(f"{where}: row {row_index} lies at {len(ys)} heights")
        clocks_of = defaultdict(list)
        for group, clock in entries:
            clocks_of[(clock, group["net"])].append(group["column"])
        ranked = sorted(clocks_of.items(), key=lambda item: (-len(item[1]), item[0]))
        texts = []
        for position, ((clock, net), columns) in enumerate(ranked):
            name = literal(clock) + ("" if net == clock else f" (net {literal(net)})")
            texts.append(name if position == 0 else f"{name} at {runs(columns)}")
        rows.append([level, str(row_index), um(next(iter(ys))), len(entries),
                     runs(group["column"] for group, _ in entries), ", ".join(texts)])
    return rows


def spare_table(writer, sources, designs):
    rows = []
    for level in LEVELS:
        groups, cells = read_spares(sources[f"spares {level}"])
        rows += spare_rows(level, groups, cells, designs[level], read_clocks(sources[f"clocks {level}"]),
                           f"{level} spare cells")
    writer.add("spare_cells.rst", "Spare cell groups of both levels by row",
               [f"spares {PARTITION}", f"def {PARTITION}", f"clocks {PARTITION}",
                f"spares {BLOCK}", f"def {BLOCK}", f"clocks {BLOCK}"],
               table(["Level", "RR", "y (um)", "Groups", "Columns CC", "Flop clocks"], rows))


# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

POWER_FIGURES = (
    ("power", "power_mw"),
    ("internal power", "internal_power_mw"),
    ("switching power", "switching_power_mw"),
    ("leakage power", "leakage_power_mw"),
    ("clock power", "clock_power_mw"),
    ("sequential power", "sequential_power_mw"),
    ("combinational power", "combinational_power_mw"),
    ("SRAM and partition power", "macro_power_mw"),
)


def read_report(path):
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        raise Failure(f"{path}: no figures or checks")
    for check in ("power", "ir"):
        if checks.get(check, {}).get("status") not in ("pass", "fail"):
            raise Failure(f"{path}: the {check} check did not run ({checks.get(check, {}).get('status')})")
    return figures, checks


def figure(figures, key, path):
    if not isinstance(figures.get(key), (int, float)):
        raise Failure(f"{path}: no figure {key}")
    return figures[key]


def item_text(checks, check, name, expression, path):
    for item in checks[check].get("items", []):
        if item.get("name") == name:
            match = re.fullmatch(expression, item.get("text", ""))
            if not match:
                raise Failure(f"{path}: {check} item {name} not read: {item.get('text')}")
            return match
    raise Failure(f"{path}: no {check} item {name}")


def power_table(writer, sources):
    reports = {level: read_report(sources[f"report {level}"]) for level in LEVELS}
    rows = []
    for label, key in POWER_FIGURES:
        rows.append([f"{label} (mW)"] + [f"{figure(reports[level][0], key, sources[f'report {level}']):.3f}"
                                         for level in LEVELS])
    workloads = []
    for level in LEVELS:
        match = item_text(reports[level][1], "power", "total", r"[\d.]+ mW on the run (?:test=)?(\S+), mode (\S+), "
                          r"corner (\S+)", sources[f"report {level}"])
        workloads.append(f"test {match.group(1)}, mode {match.group(2)}, {match.group(3)}")
    rows.append(["power workload"] + workloads)
    for net in ("VDD", "VSS"):
        drops, limits, worst = [], [], []
        for level in LEVELS:
            match = item_text(reports[level][1], "ir", f"drop/{net}",
                              r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at \S+ \(([-\d.]+), ([-\d.]+)\)",
                              sources[f"report {level}"])
            drops.append(f"{float(match.group(1)):.3f}")
            limits.append(f"{float(match.group(2)):.1f}")
            worst.append(f"{float(match.group(3)):.2f} at ({float(match.group(4)):,.2f}, {float(match.group(5)):,.2f})")
        rows += [[f"static drop {net} (%)"] + drops, [f"limit of the drop {net} (%)"] + limits,
                 [f"largest drop {net} (mV at x, y um)"] + worst]
    writer.add("power.rst", "Power and static drop of both levels from sign-off",
               [f"report {PARTITION}", f"report {BLOCK}"],
               table(["Figure", f"{PARTITION} (partition)", f"{BLOCK} (block)"], rows),
               note=["The block's figures hold its four partitions, each priced by the partition's own run."])


def text_table(lines, start, path):
    """Rows of a plain table of area_power.py after its title line, cut by its ruler."""
    position = start + 1
    while position < len(lines) and not lines[position].strip():
        position += 1
    if position + 1 >= len(lines) or not re.fullmatch(r"-+(  -+)*", lines[position + 1]):
        raise Failure(f"{path}:{start + 1}: table without a ruler")
    spans, offset = [], 0
    for dashes in lines[position + 1].split("  "):
        spans.append((offset, offset + len(dashes)))
        offset += len(dashes) + 2

    def cells(line):
        return [line[low:high].strip() for low, high in spans]

    header = cells(lines[position])
    rows, total = [], None
    position += 2
    while position < len(lines) and lines[position].strip():
        if re.fullmatch(r"-+(  -+)*", lines[position]):
            total = cells(lines[position + 1])
            position += 2
            continue
        rows.append(cells(lines[position]))
        position += 1
    if not rows:
        raise Failure(f"{path}:{start + 1}: empty table")
    return header, rows, total


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: {what} '{text}' is no number")


def unit_table(writer, sources):
    path = sources["area power"]
    lines = open(path).read().splitlines()
    starts = {match.group(1): index for index, line in enumerate(lines)
              for match in [re.match(r"Table (\d+)\. ", line)] if match}
    for wanted in ("6", "7"):
        if wanted not in starts:
            raise Failure(f"{path}: no Table {wanted}")
    given = re.search(r"Sign-off gives ([\d.]+) mW \(([\d.]+) mW a partition\)", lines[starts["6"]])
    if not given:
        raise Failure(f"{path}: Table 6 names no sign-off figures")
    block_power = figure(read_report(sources[f"report {BLOCK}"])[0], "power_mw", sources[f"report {BLOCK}"])
    part_power = figure(read_report(sources[f"report {PARTITION}"])[0], "power_mw", sources[f"report {PARTITION}"])
    if (given.group(1), given.group(2)) != (f"{block_power:.3f}", f"{part_power:.3f}"):
        raise Failure(f"{path}: made from sign-off runs of {given.group(1)} and {given.group(2)} mW, the present "
                      f"runs give {block_power:.3f} and {part_power:.3f} mW")

    header, parts, block = text_table(lines, starts["6"], path)
    if header != ["Part", "Internal", "Switching", "Leakage", "Total"] or block is None or len(parts) != 2:
        raise Failure(f"{path}: Table 6 not read")
    header, units, own = text_table(lines, starts["7"], path)
    columns = ["Unit", "Registers", "Clock pins", "Data logic", "SRAMs", "Clock network", "Total",
               "Registers by clock"]
    if header != columns or own is None or own[0] != "Top's own cells" or parts[0][0] != "Top's own cells":
        raise Failure(f"{path}: Table 7 not read")
    if own[6] != parts[0][4]:
        raise Failure(f"{path}: the units add up to {own[6]} mW, the top's own cells to {parts[0][4]} mW")
    rows = []
    for row in units + [own]:
        values = [number(row[index], path, row[0]) for index in (1, 3, 4, 5, 6)]
        rows.append([row[0]] + [f"{value:.3f}" for value in values])
    rows.append([parts[1][0], "", "", "", "", f"{number(parts[1][4], path, parts[1][0]):.3f}"])
    rows.append([block[0], "", "", "", "", f"{number(block[4], path, block[0]):.3f}"])
    writer.add("power_units.rst", "Power of the block by unit",
               [f"report {BLOCK}", f"report {PARTITION}", "area power"],
               table(["Unit", "Registers (mW)", "Data logic (mW)", "SRAMs (mW)", "Clock network (mW)",
                      "Total (mW)"], rows),
               note=["The sign-off report gives power by kind of cell and not by unit, so the split by unit",
                     "is that of scripts/area_power.py (make area-power) on the same sign-off runs. Its totals",
                     "must repeat those of the sign-off reports."])


# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

CLOCK_PINS = ("clk_hr", "clk_lr", "clk_sys", "ring_clk", "scan_clk")
CREATE_CLOCK = re.compile(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$")
MODE_TEST = re.compile(r'if \{\$timing_mode (eq|ne) "(\w+)"\} \{$')


def constraint_periods(path):
    """Period of every port clock in every mode, as the constraints pick them by TIMING_MODE."""
    lines = [" ".join(line.split("#", 1)[0].split()) for line in open(path)]
    table, columns = {}, None
    inside = False
    for number, text in enumerate(lines, 1):
        if text == "set mode_table {":
            inside = True
        elif inside and text == "}":
            inside = False
        elif inside and text:
            match = re.fullmatch(r"(\w+)\s+\{\s*(.*?)\s*\}", text)
            if not match:
                raise Failure(f"{path}:{number}: mode table line not read: {text}")
            table[match.group(1)] = match.group(2).split()
        elif text.startswith("lassign [dict get $mode_table $timing_mode]"):
            columns = text.split("]", 1)[1].split()
    if sorted(table) != sorted(MODES) or not columns:
        raise Failure(f"{path}: mode table of {sorted(table)} or its lassign line not read")
    for mode, values in table.items():
        if len(values) != len(columns):
            raise Failure(f"{path}: mode {mode} has {len(values)} values for {len(columns)} names")

    # Conditions are followed by brace depth, so a clock inside any other
    # condition stops the script.
    periods = defaultdict(dict)
    stack = []
    for number, text in enumerate(lines, 1):
        test = MODE_TEST.fullmatch(text)
        if test:
            stack.append(test.groups())
            continue
        if text == "} else {" and stack and stack[-1] is not None:
            stack[-1] = ("ne" if stack[-1][0] == "eq" else "eq", stack[-1][1])
            continue
        opened, closed = text.count("{"), text.count("}")
        for _ in range(opened - closed):
            stack.append(None)
        for _ in range(closed - opened):
            if not stack:
                raise Failure(f"{path}:{number}: unbalanced braces")
            stack.pop()
        if not text.startswith("create_clock"):
            continue
        match = CREATE_CLOCK.fullmatch(text)
        if not match:
            raise Failure(f"{path}:{number}: clock not read: {text}")
        if None in stack:
            raise Failure(f"{path}:{number}: clock inside a condition that is not read: {text}")
        name, period, port = match.groups()
        if name != port:
            raise Failure(f"{path}:{number}: clock {name} is named after another port than {port}")
        for mode in MODES:
            if not all((mode == value) == (test == "eq") for test, value in stack):
                continue
            value = period
            if value.startswith("$"):
                if value[1:] not in columns:
                    raise Failure(f"{path}:{number}: period {value} is not a column of the mode table")
                value = table[mode][columns.index(value[1:])]
            try:
                periods[port][mode] = float(value)
            except ValueError:
                raise Failure(f"{path}:{number}: period '{value}' of {port} in mode {mode} is no number")
    if stack:
        raise Failure(f"{path}: ends inside a condition")
    return periods


def view_clock_pins(path, wanted):
    """Capacitance in fF and the clock attribute of some pins of the block's view."""
    text = open(path).read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(1).lower() != "pf":
        raise Failure(f"{path}: capacitive load unit {unit.group(1) if unit else 'none'}, where 1 pF is read")
    library = parse_liberty(path)
    cells = [children for kind, arguments, _, children in library[3] if kind == "cell" and arguments == [BLOCK]]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells {BLOCK}")
    found = {}
    for kind, arguments, attributes, _ in cells[0]:
        if kind != "pin":
            continue
        for name in arguments:
            if name in wanted:
                if attributes.get("direction") != "input" or "capacitance" not in attributes:
                    raise Failure(f"{path}: pin {name} is no input with a capacitance")
                found[name] = (float(attributes["capacitance"]) * 1000, attributes.get("clock") == "true")
    missing = [name for name in wanted if name not in found]
    if missing:
        raise Failure(f"{path}: no pin {' '.join(missing)}")
    return found


def clock_pin_table(writer, sources, pins):
    periods = constraint_periods(sources["constraints"])
    views = {mode: view_clock_pins(sources[f"view {mode}"], CLOCK_PINS) for mode in MODES}
    unclocked = [name for name in CLOCK_PINS if name not in periods]
    extra = sorted(set(periods) - set(CLOCK_PINS))
    if unclocked or extra:
        raise Failure(f"{sources.shown(sources['constraints'])}: no clock on {' '.join(unclocked) or 'none'}, "
                      f"clocks on other ports {' '.join(extra) or 'none'}")
    by_name = {pin["name"]: pin for pin in pins}
    agree = all(len({f"{views[mode][name][0]:.1f}" for mode in MODES}) == 1 for name in CLOCK_PINS)
    capacitance_header = ["Capacitance (fF)"] if agree else [f"Capacitance {mode} (fF)" for mode in MODES]
    rows = []
    for name in CLOCK_PINS:
        if name not in by_name or by_name[name]["direction"] != "input":
            raise Failure(f"clock {name} is no signal input pin of the block's DEF")
        pin = by_name[name]
        axis = "x" if pin["edge"] in ("north", "south") else "y"
        loads = [f"{views[mode][name][0]:.1f}" for mode in MODES]
        clocked = [mode for mode in MODES if views[mode][name][1]]
        rows.append([literal(name), pin["edge"], pin["layer"], f"{axis} {half_um(pin['along'])}"]
                    + (loads[:1] if agree else loads)
                    + [f"{periods[name][mode]:.3f}" if mode in periods[name] else "none" for mode in MODES]
                    + [", ".join(clocked) or "none"])
    writer.add("clock_pins.rst", "Clock pins of the block with load and period",
               [f"def {BLOCK}", f"lef {BLOCK}", "view hr", "view lr", "view shift", "constraints"],
               table(["Pin", "Edge", "Layer", "Centre (um)"] + capacitance_header
                     + [f"Period {mode} (ns)" for mode in MODES] + ["Clock in view"], rows),
               note=["Capacitances are those of the typical views. A period of none means that the constraints",
                     "create no clock on the pin in that mode. Clock in view lists the modes whose view marks",
                     "the pin as a clock."])


# ----------------------------------------------------------------------------
# Input cells
# ----------------------------------------------------------------------------

def lef_classes(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    classes = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        classes[name] = " ".join(kind.group(1).split()) if kind else None
    if not classes:
        raise Failure(f"{path}: no macros")
    return classes


def def_port_nets(path):
    """The instance pins on every net of a DEF that holds a port."""
    nets = {}
    section = False
    header, inside = None, False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not section:
            section = re.fullmatch(r"NETS \d+ ;", text) is not None
            continue
        if text == "END NETS":
            break
        if not inside:
            if not text.startswith("- "):
                raise Failure(f"{path}:{number}: net not read: {text[:80]}")
            header, inside, start = "", True, number
        if header is not None:
            header += " " + text
            if "+" in text or text.endswith(";"):
                connections = re.split(r" \+ |;", header, maxsplit=1)[0].strip()
                match = re.fullmatch(r"- (\S+)((?: \( \S+ \S+ \))*)", connections)
                if not match:
                    raise Failure(f"{path}:{start}: net connections not read: {connections[:100]}")
                pairs = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                ports = [pin for instance, pin in pairs if instance == "PIN"]
                if ports:
                    nets[plain(match.group(1))] = {"ports": ports, "pins": [(plain(instance), pin) for instance, pin
                                                                           in pairs if instance != "PIN"]}
                header = None
        if text.endswith(";"):
            inside = False
    else:
        raise Failure(f"{path}: no NETS section or no end of it")
    if not nets:
        raise Failure(f"{path}: no net holds a port")
    return nets


def port_list(names):
    """Ports with the bits of a bus as runs, e.g. adc_data[0 to 47]."""
    buses = defaultdict(list)
    for name in names:
        base, bit = split_bit(name)
        buses[base].append(bit)
    parts = []
    for base in sorted(buses):
        bits = buses[base]
        parts.append(literal(base) if bits == [None] else literal(f"{base}[{runs(bits)}]"))
    return ", ".join(parts)


def cell_text(counts):
    return ", ".join(literal(name) if count == 1 else f"{count} x {literal(name)}"
                     for name, count in sorted(counts.items()))


def input_cell_table(writer, sources, designs, pins, classes):
    path = sources[f"def {BLOCK}"]
    nets = def_port_nets(path)
    components = designs[BLOCK]["components"]
    entered = {}
    for net, connection in nets.items():
        for port in connection["ports"]:
            entered.setdefault(port, []).extend(connection["pins"])
    inputs = sorted((pin["name"] for pin in pins if pin["direction"] == "input"), key=natural)
    groups, diodes = defaultdict(list), defaultdict(list)
    for port in inputs:
        if port not in entered:
            raise Failure(f"{sources.shown(path)}: input {port} is on no net")
        masters, protected = [], []
        for instance, pin in entered[port]:
            if instance not in components:
                raise Failure(f"{sources.shown(path)}: net of {port} enters {instance}, which is no component")
            master = components[instance]["master"]
            if classes.get(master) == "CORE ANTENNACELL":
                protected.append(master)
            else:
                masters.append(f"{master}/{pin}")
        if not masters:
            raise Failure(f"{sources.shown(path)}: input {port} enters no cell")
        groups[cell_text(Counter(masters))].append(port)
        diodes[cell_text(Counter(protected)) or "none"].append(port)
    rows = [[key, len(ports), port_list(ports)]
            for key, ports in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))]
    diode_rows = [[key, len(ports), port_list(ports)]
                  for key, ports in sorted(diodes.items(), key=lambda item: (-len(item[1]), item[0]))]
    writer.add("input_cells.rst", "First cell behind every input of the block",
               [f"def {BLOCK}", "cell lef"],
               table(["Cell and pin entered", "Inputs", "Ports"], rows) + [""]
               + table(["Antenna diodes", "Inputs", "Ports"], diode_rows),
               note=["Each input's net is read from the DEF's nets. Cells of class CORE ANTENNACELL in the",
                     "cell LEF are counted in the second table and left out of the first."])


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def read_fill(path, gds, top, layers):
    """Shape counts of notes_fill.py, checked against the GDS and the kit's fill layers."""
    counts, digest, cell, ended, total = {}, None, None, None, None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "source" and len(words) == 3:
            digest = words[2]
        elif words[0] == "cell" and len(words) == 2:
            cell = words[1]
        elif words[0] == "layer" and len(words) == 6 and all(word.isdigit() for word in words[2:]):
            counts[words[1]] = ((int(words[2]), int(words[3])), int(words[4]), int(words[5]))
        elif words[0] == "shapes" and len(words) == 2 and words[1].isdigit():
            total = int(words[1])
        elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
            ended = int(words[1])
        else:
            raise Failure(f"{path}:{number}: line not read: {line.strip()}")
    if ended is None or ended != len(counts) or cell != top or not total:
        raise Failure(f"{path}: incomplete ({len(counts)} layers, end line {ended}, cell {cell}, {total} shapes)")
    sha = hashlib.sha256()
    with open(gds, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    if digest != sha.hexdigest():
        raise Failure(f"{path} was measured on another GDS than {gds}")
    wanted = {name: (number, datatype) for name, number, datatype in layers}
    if {name: value[0] for name, value in counts.items()} != wanted:
        raise Failure(f"{path}: measured on other layers than the kit's fill layers")
    return counts, total


def fill_table(writer, sources, designs, classes):
    layers = fill_layers(sources["fill layers"])
    measured = {level: read_fill(sources[f"fill {level}"], sources[f"gds {level}"], level, layers)
                for level in LEVELS}
    rows = []
    for name, number, datatype in layers:
        rows.append([name, f"{number}/{datatype}"]
                    + [f"{measured[level][0][name][column]:,}" for level in LEVELS for column in (1, 2)])
    rows.append(["every layer, each cell once", ""] + ["" if column == 1 else f"{measured[level][1]:,}"
                                       for level in LEVELS for column in (1, 2)])

    spacers = sorted(name for name, kind in classes.items() if kind == "CORE SPACER")
    if not spacers:
        raise Failure(f"{sources.shown(sources['cell lef'])}: no cell of class CORE SPACER")
    cell_rows = []
    for level in LEVELS:
        placed = Counter((component["master"], name.startswith("ECO_FILLER_"))
                         for name, component in designs[level]["components"].items()
                         if component["master"] in spacers)
        if not placed:
            raise Failure(f"{sources.shown(sources[f'def {level}'])}: no fill cell")
        for master in spacers:
            cell_rows.append([level, literal(master), f"{placed[(master, False)] + placed[(master, True)]:,}",
                              f"{placed[(master, True)]:,}"])
    writer.add("fill.rst", "Fill shapes and fill cells of both levels",
               [f"gds {PARTITION}", f"fill {PARTITION}", "gds", f"fill {BLOCK}", "fill layers",
                f"def {PARTITION}", f"def {BLOCK}", "cell lef"],
               table(["Layer", "GDS", f"{PARTITION} own", f"{PARTITION} all", f"{BLOCK} own", f"{BLOCK} all"],
                     rows) + [""]
               + table(["Level", "Fill cell", "Placed", "Placed after routing"], cell_rows),
               note=["Shapes are counted by scripts/notes_fill.py in the merged GDS of each level, in its top",
                     "cell (own) and over the whole hierarchy with every instance (all). The last row counts",
                     "the shapes of every layer with each cell of the file once, to show that the file was read.",
                     "Fill cells are the cells of class CORE SPACER in the cell LEF, and those placed after",
                     "routing are the change stage's (prefix ECO_FILLER_)."])


# ----------------------------------------------------------------------------
# Change stage
# ----------------------------------------------------------------------------

ECO_FIELDS = ("design", "result", "hold margin", "repair rounds", "run time")
ECO_COUNTS = ("cells added", "cells resized", "cells removed", "cells moved", "cells changed", "sized for hold",
              "fillers removed", "fillers placed", "nets routed", "routing faults", "antenna faults")
ECO_VIOLATIONS = ("setup", "hold", "max_slew", "max_capacitance", "max_fanout")
ECO_KINDS = ("added", "resized", "removed", "moved")
ECO_SECTIONS = {"# Worst slack": "slack", "# Violations": "violations", "# Changed cells": "cells"}


def read_eco(path, level):
    report = {"fields": {}, "slack": [], "violations": {}, "cells": [], "counts": {}}
    section = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip()
        words = text.split()
        if not words:
            continue
        if text.startswith("# "):
            section = next((value for key, value in ECO_SECTIONS.items() if text.startswith(key)), None)
            if section is None:
                raise Failure(f"{path}:{number}: section not read: {text}")
            continue
        field = re.fullmatch(r"(design|result|hold margin|repair rounds|run time)\s{2,}(.+)", text)
        count = re.fullmatch(r"(" + "|".join(ECO_COUNTS) + r")\s+(\d+)", text)
        if field and section is None:
            report["fields"][field.group(1)] = field.group(2)
        elif section == "slack" and words[0] == "slack" and len(words) == 7:
            report["slack"].append(words[1:])
        elif section == "slack" and words == ["mode", "corner", "setup_before", "setup_after", "hold_before",
                                              "hold_after"]:
            continue
        elif section == "violations" and words[0] == "violations" and len(words) == 4 and words[1] in ECO_VIOLATIONS \
                and words[2].isdigit() and words[3].isdigit():
            report["violations"][words[1]] = (int(words[2]), int(words[3]))
        elif section == "violations" and words == ["kind", "before", "after"]:
            continue
        elif section == "cells" and words[0] == "cell" and len(words) == 5 and words[1] in ECO_KINDS:
            report["cells"].append(tuple(words[1:]))
        elif section == "cells" and words == ["kind", "instance", "old_master", "new_master"]:
            continue
        elif section == "cells" and count:
            report["counts"][count.group(1)] = int(count.group(2))
        else:
            raise Failure(f"{path}:{number}: line not read: {text}")
    missing = [name for name in ECO_FIELDS if name not in report["fields"]] + \
              [name for name in ECO_COUNTS if name not in report["counts"]] + \
              [name for name in ECO_VIOLATIONS if name not in report["violations"]]
    if missing or not report["slack"]:
        raise Failure(f"{path}: no {', '.join(missing) or 'slack lines'}")
    if report["fields"]["design"] != level:
        raise Failure(f"{path}: report of {report['fields']['design']}, not {level}")
    for kind in ECO_KINDS:
        listed = sum(1 for cell in report["cells"] if cell[0] == kind)
        if listed != report["counts"][f"cells {kind}"]:
            raise Failure(f"{path}: {listed} cells {kind} listed, the count gives {report['counts'][f'cells {kind}']}")
    if len(report["cells"]) != report["counts"]["cells changed"]:
        raise Failure(f"{path}: {len(report['cells'])} cells listed, {report['counts']['cells changed']} changed")
    return report


def instance_runs(names):
    """Instance names with numbered runs shortened, e.g. hold9087 to hold9092."""
    numbered = defaultdict(list)
    others = []
    for name in names:
        match = re.fullmatch(r"(.*?)(\d+)", name)
        if match and not match.group(2).startswith("0"):
            numbered[match.group(1)].append(int(match.group(2)))
        else:
            others.append(name)
    parts = []
    for prefix, numbers in sorted(numbered.items()):
        for part in runs(numbers).split(", "):
            parts.append(" to ".join(f"{prefix}{value}" for value in part.split(" to ")))
    return ", ".join(literal(part).replace(" to ", "`` to ``") for part in parts + sorted(others))


def change_stage_table(writer, sources, designs):
    reports = {level: read_eco(sources[f"eco {level}"], level) for level in LEVELS}
    for level, report in reports.items():
        components = designs[level]["components"]
        where = sources.shown(sources[f"eco {level}"])
        for kind, instance, old, new in report["cells"]:
            name = plain(instance)
            if kind == "removed":
                if name in components:
                    raise Failure(f"{where}: {instance} was removed but is in the final DEF")
            elif name not in components or components[name]["master"] != new:
                raise Failure(f"{where}: {instance} is {kind} as {new}, the final DEF has "
                              f"{components[name]['master'] if name in components else 'no such cell'}")

    rows = [["result"] + [reports[level]["fields"]["result"] for level in LEVELS],
            ["hold margin"] + [reports[level]["fields"]["hold margin"] for level in LEVELS],
            ["repair rounds"] + [reports[level]["fields"]["repair rounds"] for level in LEVELS]]
    for kind in ECO_VIOLATIONS:
        rows.append([f"{kind} violations, before and after"]
                    + [" and ".join(str(value) for value in reports[level]["violations"][kind]) for level in LEVELS])
    for name in ECO_COUNTS:
        rows.append([name] + [str(reports[level]["counts"][name]) for level in LEVELS])

    slack_rows = []
    for level in LEVELS:
        for mode, corner, setup_before, setup_after, hold_before, hold_after in reports[level]["slack"]:
            slack_rows.append([level, mode, corner, setup_before, setup_after, hold_before, hold_after])

    cell_rows = []
    for level in LEVELS:
        groups = defaultdict(list)
        for kind, instance, old, new in reports[level]["cells"]:
            groups[(ECO_KINDS.index(kind), old, new)].append(plain(instance))
        for (kind, old, new), names in sorted(groups.items()):
            cell_rows.append([level, ECO_KINDS[kind], old if old == "-" else literal(old),
                              new if new == "-" else literal(new), len(names), instance_runs(names)])
    if not cell_rows:
        cell_rows.append(["none", "", "", "", "", ""])

    inputs = [f"eco {PARTITION}", f"eco {BLOCK}", f"def {PARTITION}", f"def {BLOCK}"]
    writer.add("change_stage.rst", "Changes after routing at both levels",
               inputs,
               table(["Figure", PARTITION, BLOCK], rows) + [""]
               + table(["Level", "Mode", "Corner", "Setup before (ns)", "Setup after (ns)", "Hold before (ns)",
                        "Hold after (ns)"], slack_rows) + [""]
               + table(["Level", "Change", "Old master", "New master", "Cells", "Instances"], cell_rows),
               note=["Figures and worst slacks are given as the change stage's report writes them, fill cells",
                     "left out. Every added or resized cell is found with its new master in the final DEF."])


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

TABLES = ("outline.rst", "pins.rst", "pin_positions.rst", "blockages.rst", "supply_pins.rst", "supply_straps.rst",
          "supply_vias.rst", "scan_chains.rst", "spare_cells.rst", "power.rst", "power_units.rst", "clock_pins.rst",
          "input_cells.rst", "fill.rst", "change_stage.rst")


def tables(arguments):
    sources = Sources(arguments)
    writer = Writer(sources, arguments.memory)
    designs, pins, lefs = {}, {}, {}
    for level in LEVELS:
        designs[level] = read_def(sources[f"def {level}"])
        pins[level] = read_def_pins(sources[f"def {level}"])
        lefs[level] = read_lef_macro(sources[f"lef {level}"])
        compare_views(pins[level], lefs[level], sources.shown(sources[f"def {level}"]),
                      sources.shown(sources[f"lef {level}"]))
    sites = site_sizes(sources["cell lef"])
    classes = lef_classes(sources["cell lef"])
    sram = macro_size(sources["sram lef"])
    layers = read_layer_order(sources["layer map"])
    extents = read_extents(sources["gds extents"], sources, layers, designs[BLOCK]["die"][2:])

    outline_table(writer, sources, designs, lefs, sites, sram)
    block_pins = signal_pins(pins[BLOCK])
    pin_tables(writer, block_pins)
    blockage_table(writer, sources, lefs, layers, extents)
    supply_tables(writer, pins, designs, sources)
    scan_table(writer, sources, designs)
    spare_table(writer, sources, designs)
    power_table(writer, sources)
    unit_table(writer, sources)
    clock_pin_table(writer, sources, block_pins)
    input_cell_table(writer, sources, designs, block_pins, classes)
    fill_table(writer, sources, designs, classes)
    change_stage_table(writer, sources, designs)

    if sorted(writer.files) != sorted(TABLES):
        raise Failure(f"tables written {sorted(writer.files)}, expected {sorted(TABLES)}")
    os.makedirs(arguments.output, exist_ok=True)
    for name in TABLES:
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write(writer.files[name])
    print(f"notes_figures: {len(TABLES)} tables in {sources.shown(os.path.abspath(arguments.output))}")


def listed_files(folder):
    if not os.path.isdir(folder):
        raise Failure(f"no folder {folder}")
    return sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))


def compare(arguments):
    root = os.path.abspath(arguments.root)
    committed = os.path.relpath(os.path.abspath(arguments.committed), root)
    built = os.path.relpath(os.path.abspath(arguments.built), root)
    old = listed_files(arguments.committed)
    new = listed_files(arguments.built)
    if arguments.own_tables:
        old = [name for name in old if name in TABLES]
        new = [name for name in new if name in TABLES]
    if not old:
        raise Failure(f"no tables in {committed}")
    findings = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            findings.append(name)
            print(f"notes-check: {name} is missing from {built}")
            continue
        if name not in old:
            findings.append(name)
            print(f"notes-check: {name} is extra, not in {committed}")
            continue
        before = open(os.path.join(arguments.committed, name)).read().splitlines(keepends=True)
        after = open(os.path.join(arguments.built, name)).read().splitlines(keepends=True)
        if before != after:
            findings.append(name)
            print(f"notes-check: {name} differs")
            sys.stdout.writelines(difflib.unified_diff(before, after, f"{committed}/{name}", f"{built}/{name}"))
    if findings:
        print(f"notes-check: {len(findings)} of {len(set(old) | set(new))} tables differ from {committed}: "
              f"{' '.join(findings)}")
        return 1
    print(f"notes-check: all {len(old)} tables equal {committed}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Physical figures of the integration notes as tables")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("tables", help="write the tables of one build")
    writing.add_argument("--root", required=True, help="repository, whose relative paths the headers give")
    writing.add_argument("--build", required=True, help="build folder (build or build/sram1024)")
    writing.add_argument("--memory", required=True, choices=("512x32", "1024x32"))
    writing.add_argument("--output", required=True)
    writing.add_argument("--cell-lef", required=True, help="cell LEF with the row site")
    writing.add_argument("--sram-lef", required=True)
    writing.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    writing.add_argument("--fill-layers", required=True, help="the kit's layer properties with the fill layers")
    writing.add_argument("--kit", action="append", default=[], metavar="NAME=PATH",
                         help="a folder outside the repository named by its variable in the headers")
    listing = commands.add_parser("inputs", help="list the build's input files, relative to the build folder")
    listing.add_argument("--repository", action="store_true",
                         help="list the repository's input files instead, relative to it")
    checking = commands.add_parser("compare", help="compare a built set of tables with the committed one")
    checking.add_argument("--root", required=True)
    checking.add_argument("--committed", required=True)
    checking.add_argument("--built", required=True)
    checking.add_argument("--own-tables", action="store_true", help="compare only the tables of this script")
    arguments = parser.parse_args()

    try:
        if arguments.command == "inputs":
            listed = repository_inputs() if arguments.repository else build_inputs()
            print("\n".join(sorted(set(listed.values()))))
            return 0
        if arguments.command == "compare":
            return compare(arguments)
        tables(arguments)
    except (Failure, Unreadable, OSError) as error:
        print(f"notes_figures: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
