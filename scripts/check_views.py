#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Pins, blockages and timing of the hand-off views
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Names and shapes
# ----------------------------------------------------------------------------

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}
SUPPLY_USES = {"POWER", "GROUND"}


def plain(name):
    """A name as the netlist means it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def inside(point, rect):
    x, y = point
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def to_units(value, scale):
    return int(round(float(value) * scale))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def routing_layers(tech_lef):
    layers = []
    name = None
    for line in open(tech_lef):
        line = line.split("#")[0]
        start = re.match(r"LAYER\s+(\S+)\s*$", line)
        words = line.replace(";", " ").split()
        if start and name is None:
            name = start.group(1)
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
        elif name and words[:2] == ["END", name]:
            name = None
    if not layers:
        raise Unreadable(f"{tech_lef}: no routing layers")
    return layers


def read_lef_macro(path, scale=1000):
    """Pins, their shapes and the blockages of the one macro of an abstract."""
    macro = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = [word for word in line.split("#")[0].replace(";", " ; ").split() if word != ";"]
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path}:{number}: a second macro {words[1]}")
            macro = {"name": words[1], "size": None, "class": None}
        elif macro is None:
            continue
        elif head == "END" and len(words) == 1:
            if section is None:
                raise Unreadable(f"{path}:{number}: END outside a port or blockage")
            section = None
            layer = None
        elif head == "END" and words[1] == macro["name"] and pin is None:
            break
        elif head == "END" and words[1] == pin:
            pin = None
        elif head == "PIN" and section is None:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif head in ("PORT", "OBS"):
            section = head
        elif section and head == "LAYER":
            layer = words[1]
        elif section and head == "RECT":
            if layer is None or len(words) != 5:
                raise Unreadable(f"{path}:{number}: unparsed RECT")
            x1, y1, x2, y2 = (to_units(value, scale) for value in words[1:5])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if section == "PORT":
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions[layer].append(rect)
        elif section:
            raise Unreadable(f"{path}:{number}: {head} is not read in a {section}")
        elif pin is not None and head == "DIRECTION":
            pins[pin]["direction"] = DIRECTIONS.get(" ".join(words[1:]))
            if pins[pin]["direction"] is None:
                raise Unreadable(f"{path}:{number}: direction {' '.join(words[1:])}")
        elif pin is not None and head == "USE":
            pins[pin]["use"] = words[1]
        elif pin is None and head == "SIZE":
            macro["size"] = (to_units(words[1], scale), to_units(words[3], scale))
        elif pin is None and head == "CLASS" and macro["class"] is None:
            macro["class"] = words[1]
    if macro is None:
        raise Unreadable(f"{path}: no macro")
    if macro["size"] is None:
        raise Unreadable(f"{path}: no SIZE")
    macro["pins"] = pins
    macro["obstructions"] = dict(obstructions)
    return macro


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def_pins(path):
    units = None
    die = None
    items = []
    in_pins = False
    for line in open(path):
        stripped = line.strip()
        if not in_pins:
            units = units or re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            die = die or re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
            if re.match(r"PINS \d+ ;", stripped):
                in_pins = True
                items = [""]
            continue
        if stripped == "END PINS":
            break
        items[-1] += " " + stripped
        if stripped.endswith(";"):
            items.append("")
    else:
        raise Unreadable(f"{path}: no PINS section")
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    pins = {}
    for item in items:
        item = item.strip().rstrip(";").strip()
        if not item:
            continue
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", item)
        if not match:
            raise Unreadable(f"{path}: unparsed pin '{item[:80]}'")
        body = match.group(3)
        direction = re.search(r"\+ DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)", body)
        use = re.search(r"\+ USE (\S+)", body)
        if re.search(r"\+ (POLYGON|VIA) ", body):
            raise Unreadable(f"{path}: pin {match.group(1)} has shapes that are not read")
        shapes = []
        for port in re.split(r"\+ PORT\b", body)[1:] if "+ PORT" in body else [body]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                raise Unreadable(f"{path}: pin {match.group(1)} has a port without a place or a shape")
            # The flow places every pin upright, and a turned one is not read.
            if place.group(3) != "N":
                raise Unreadable(f"{path}: pin {match.group(1)} has orientation {place.group(3)}")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                shapes.append((layer, (origin_x + min(x1, x2), origin_y + min(y1, y2),
                                       origin_x + max(x1, x2), origin_y + max(y1, y2))))
        pins[match.group(1)] = {
            "direction": DIRECTIONS.get(direction.group(1)) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    scale = int(units.group(1))
    corners = [int(value) for value in die.groups()]
    return {"scale": scale, "die": (corners[2] - corners[0], corners[3] - corners[1]),
            "origin": (corners[0], corners[1]), "pins": pins}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,]))', re.S)


def liberty_tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise Unreadable(f"Liberty: unreadable text at '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def group_body():
        attributes = {}
        children = []
        while True:
            name = take()
            if name == "}":
                return attributes, children
            mark = take()
            if mark == ":":
                value = take()
                if tokens[position] == ";":
                    take()
                attributes.setdefault(name, value)
            elif mark == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(token)
                if tokens[position] == "{":
                    take()
                    child_attributes, grandchildren = group_body()
                    children.append((name, arguments, child_attributes, grandchildren))
                elif tokens[position] == ";":
                    take()
            else:
                raise Unreadable(f"{path}: unexpected '{mark}' after '{name}'")

    if take() != "library":
        raise Unreadable(f"{path}: no library group")
    take()
    library_name = take()
    take()
    if take() != "{":
        raise Unreadable(f"{path}: no library body")
    attributes, children = group_body()
    return ("library", [library_name], attributes, children)


def liberty_pins(path, cell_name):
    library = parse_liberty(path)
    types = {}
    cell = None
    for kind, arguments, attributes, children in library[3]:
        if kind == "type":
            types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        elif kind == "cell" and arguments and arguments[0] == cell_name:
            cell = (attributes, children)
    if cell is None:
        raise Unreadable(f"{path}: no cell {cell_name}")
    pins = {}
    supplies = set()
    problems = []
    for kind, arguments, attributes, children in cell[1]:
        if kind == "pg_pin":
            supplies.add(arguments[0])
        elif kind == "pin":
            for name in arguments:
                pins[name] = attributes.get("direction")
        elif kind == "bus":
            name = arguments[0]
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {name} has no type '{bus_type}'")
            expected = bits(name, *types[bus_type])
            listed = set()
            for child_kind, child_arguments, child_attributes, _ in children:
                if child_kind != "pin":
                    continue
                for member in child_arguments:
                    match = re.fullmatch(rf"(?:{re.escape(name)})?\[?(\d+)(?::(\d+))?\]?", member)
                    if not match:
                        raise Unreadable(f"{path}: bus {name} member '{member}'")
                    high = int(match.group(1))
                    low = int(match.group(2)) if match.group(2) else high
                    for bit in bits(name, high, low):
                        listed.add(bit)
                        pins[bit] = child_attributes.get("direction", attributes.get("direction"))
            for bit in expected:
                if bit not in listed:
                    problems.append(f"{bit} is in the bus type but has no pin group")
                    pins.setdefault(bit, attributes.get("direction"))
            for bit in listed - set(expected):
                problems.append(f"{bit} lies outside its bus type {bus_type}")
    return pins, supplies, problems


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

def verilog_statements(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no module {top}")
    return match.group(1).split(";")


def declared_names(text):
    return [plain(name) for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)", text)]


def verilog_ports(path, top):
    ports = {}
    for statement in verilog_statements(path, top):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if not match:
            continue
        for name in declared_names(match.group(4)):
            if match.group(2) is None:
                ports[name] = match.group(1)
            else:
                for bit in bits(name, int(match.group(2)), int(match.group(3))):
                    ports[bit] = match.group(1)
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")
    return ports


def connection_width(expression, widths):
    expression = expression.strip()
    if not expression:
        return 0
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable(f"unparsed concatenation '{expression[:60]}'")
        return sum(connection_width(part, widths) for part in split_top(expression[1:-1]))
    constant = re.fullmatch(r"(\d+)'[bhdo][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return int(constant.group(1))
    select = re.fullmatch(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        return abs(int(select.group(2)) - int(select.group(3))) + 1 if select.group(3) else 1
    return widths.get(plain(expression), 1)


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return parts


def verilog_instances(path, top):
    """Each instance with its master and its connections as {pin: expression}."""
    instances = {}
    widths = {}
    pattern = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for statement in verilog_statements(path, top):
        declaration = re.match(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            if declaration.group(2) is not None:
                for name in declared_names(declaration.group(4)):
                    widths[name] = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
            continue
        if re.match(r"\s*(assign|module|\(|$)", statement) or not statement.strip():
            continue
        match = pattern.match(statement)
        if not match:
            raise Unreadable(f"{path}: unparsed statement '{statement.strip()[:80]}'")
        connections = {}
        for pin, expression in re.findall(r"\.(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            connections[plain(pin)] = expression
        instances[plain(match.group(2))] = {"master": plain(match.group(1)), "connections": connections}
    return instances, widths


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def spef_connections(path):
    """The ports and instance pins that a SPEF's nets name, with masters."""
    names = {}
    ports = set()
    pins = {}
    delimiter = ":"
    section = None
    for line in open(path):
        if line.startswith("*DELIMITER"):
            delimiter = line.split()[1]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
            section = None
        elif line.startswith("*D_NET") or line.startswith("*PORTS"):
            section = None
        elif section == "map":
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1]
        elif section == "conn":
            words = line.split()
            if not words:
                continue
            if words[0] == "*P":
                ports.add(plain(names.get(words[1], words[1])))
            elif words[0] == "*I":
                instance, _, pin = words[1].rpartition(delimiter)
                instance = names.get(instance, instance)
                master = words[words.index("*D") + 1] if "*D" in words else None
                pins[(plain(instance), plain(pin))] = master
            else:
                raise Unreadable(f"{path}: unparsed connection '{line.strip()[:80]}'")
    if not names or not pins:
        raise Unreadable(f"{path}: no name map or no connections")
    return ports, pins


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_layer_map(path):
    drawn = {}
    labels = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, kinds, layer, datatype = words
        if name == "NAME" and kinds.endswith("/PIN"):
            labels[(int(layer), int(datatype))] = kinds[:-4]
        elif "NET" in kinds.split(","):
            drawn[name] = (int(layer), int(datatype))
    if not drawn or not labels:
        raise Unreadable(f"{path}: no drawn or label layers")
    return drawn, labels


def read_gds(path, top, label_layers):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    if abs(layout.dbu - 0.001) > 1e-12:
        raise Unreadable(f"{path}: database unit {layout.dbu} um, where 0.001 um is read")
    cell = layout.cell(top)
    if cell is None:
        raise Unreadable(f"{path}: no cell {top}")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = label_layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            position = text.trans.disp
            labels.append((text.string, layer, (position.x, position.y)))
    return layout, cell, labels


def uncovered_shapes(layout, cell, layer, rects):
    """Drawn polygons of a layer that no rectangle in rects covers, and their area in um2."""
    import klayout.db as db
    index = layout.find_layer(*layer)
    if index is None:
        return 0, 0.0
    cover = db.Region()
    for rect in rects:
        cover.insert(db.Box(*rect))
    cover.merge()
    extent = cell.bbox(index)
    if extent.empty():
        return 0, 0.0
    if (db.Region(extent) - cover).is_empty():
        return 0, 0.0
    drawn = db.Region(cell.begin_shapes_rec(index))
    drawn.merged_semantics = False
    outside = drawn.not_inside(cover)
    count = outside.count()
    return count, outside.area() * layout.dbu ** 2 if count else 0.0


# ----------------------------------------------------------------------------
# Pin and blockage checks
# ----------------------------------------------------------------------------

def compare_directions(left_name, left, right_name, right, failures, limit=8):
    missing = sorted(set(left) - set(right))
    extra = sorted(set(right) - set(left))
    if missing:
        failures.append(f"{counted(len(missing), 'pin')} of {left_name} missing from {right_name}: "
                        f"{' '.join(missing[:limit])}")
    if extra:
        failures.append(f"{counted(len(extra), 'pin')} of {right_name} missing from {left_name}: "
                        f"{' '.join(extra[:limit])}")
    turned = sorted(name for name in set(left) & set(right) if left[name] != right[name])
    if turned:
        failures.append(f"{counted(len(turned), 'pin')} with another direction in {left_name} than in {right_name}: " +
                        " ".join(f"{name} ({left[name]}/{right[name]})" for name in turned[:limit]))


def check_level(arguments):
    failures = []
    notes = []
    level = arguments.level
    handoff = arguments.handoff

    # hand-off files
    expected = [handoff / f"{level}.gds", handoff / f"{level}.lef", handoff / f"{level}.v", handoff / f"{level}.sdc"]
    libraries = [handoff / "lib" / f"{level}_{mode}_{corner}.lib"
                 for corner in arguments.corners for mode in arguments.modes]
    libraries += [handoff / "lib" / f"{level}_{corner}.lib" for corner in arguments.corners]
    parasitics = [handoff / "spef" / f"{name}.spef" for name in arguments.spef_corners]
    for path in expected + libraries + parasitics:
        if not path.is_file():
            failures.append(f"hand-off: {path} is missing")
    if failures:
        return failures, notes

    lef = read_lef_macro(handoff / f"{level}.lef")
    if lef["name"] != level or lef["class"] != "BLOCK":
        failures.append(f"LEF: macro {lef['name']} of class {lef['class']}, not {level} of class BLOCK")
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    notes.append(f"LEF: {len(lef_signals)} signal pins, supplies {' '.join(sorted(lef_supplies))}, "
                 f"blockages on {' '.join(lef['obstructions'])}")

    # LEF and DEF
    design = read_def_pins(arguments.def_file)
    if design["scale"] != 1000:
        raise Unreadable(f"{arguments.def_file}: {design['scale']} units a micron, where 1000 are read")
    if design["origin"] != (0, 0) or design["die"] != lef["size"]:
        failures.append(f"DEF die {design['die']} at {design['origin']} against LEF size {lef['size']}")
    compare_directions("the LEF", {name: pin["direction"] for name, pin in lef["pins"].items()},
                       "the DEF", {name: pin["direction"] for name, pin in design["pins"].items()}, failures)
    moved = []
    for name, pin in lef["pins"].items():
        other = design["pins"].get(name)
        if other is None:
            continue
        if sorted(pin["shapes"]) != sorted(other["shapes"]):
            moved.append(name)
        if (pin["use"] in SUPPLY_USES) != (other["use"] in SUPPLY_USES):
            failures.append(f"{name} is {pin['use']} in the LEF and {other['use']} in the DEF")
    if moved:
        failures.append(f"{counted(len(moved), 'pin')} with other shapes in the LEF than in the DEF: "
                        f"{' '.join(sorted(moved)[:8])}")
    notes.append(f"DEF: {len(design['pins'])} pins compared by name, direction, layer and rectangle")

    # LEF and GDS labels
    drawn_layers, label_layers = read_layer_map(arguments.layer_map)
    layout, cell, labels = read_gds(handoff / f"{level}.gds", level, label_layers)
    labelled = defaultdict(list)
    for text, layer, position in labels:
        labelled[text].append((layer, position))
    stray = sorted(set(labelled) - set(lef["pins"]))
    if stray:
        failures.append(f"{counted(len(stray), 'GDS label')} naming no LEF pin: {' '.join(stray[:8])}")
    unlabelled = []
    misplaced = []
    for name, pin in lef["pins"].items():
        if name not in labelled:
            unlabelled.append(name)
            continue
        for layer, position in labelled[name]:
            if not any(shape_layer == layer and inside(position, rect) for shape_layer, rect in pin["shapes"]):
                misplaced.append(f"{name} ({layer} at {position[0] / 1000:.2f} {position[1] / 1000:.2f})")
    if unlabelled:
        failures.append(f"{counted(len(unlabelled), 'LEF pin')} without a GDS label: {' '.join(sorted(unlabelled)[:8])}")
    if misplaced:
        failures.append(f"{counted(len(misplaced), 'GDS label')} not on a shape of the named LEF pin: "
                        f"{' '.join(sorted(misplaced)[:8])}")
    notes.append(f"GDS: {len(labels)} labels in cell {level}")

    # blockages
    layers = routing_layers(arguments.tech_lef)
    top_layer = read_make_settings(arguments.config).get("MAX_ROUTING_LAYER")
    if top_layer not in layers:
        raise Unreadable(f"{arguments.config}: MAX_ROUTING_LAYER '{top_layer}' is no routing layer")
    required = layers[:layers.index(top_layer) + 1]
    bare = [layer for layer in required if not lef["obstructions"].get(layer)]
    if bare:
        failures.append(f"LEF has no blockage on {' '.join(bare)}, routed layers up to {top_layer}")
    for layer in layers:
        if layer not in drawn_layers:
            raise Unreadable(f"{arguments.layer_map}: no drawn layer {layer}")
        cover = lef["obstructions"].get(layer, []) + [rect for pin in lef["pins"].values()
                                                      for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        count, area = uncovered_shapes(layout, cell, drawn_layers[layer], cover)
        if count:
            failures.append(f"{layer}: {counted(count, 'drawn shape')} ({area:.1f} um2) outside the LEF's blockages "
                            "and pins")
    notes.append(f"blockages: required on {required[0]} to {top_layer}, drawn shapes of {' '.join(layers)} compared")

    # Liberty, LEF and netlist
    ports = verilog_ports(handoff / f"{level}.v", level)
    compare_directions("the LEF", lef_signals, "the netlist", ports, failures)
    for path in libraries:
        pins, supplies, problems = liberty_pins(path, level)
        for problem in problems:
            failures.append(f"{path.name}: {problem}")
        compare_directions("the LEF", lef_signals, path.name, pins, failures)
        if supplies != lef_supplies:
            failures.append(f"{path.name}: supplies {' '.join(sorted(supplies))}, "
                            f"the LEF's {' '.join(sorted(lef_supplies))}")
    notes.append(f"Liberty: {len(libraries)} views against {len(ports)} netlist port bits")

    # netlist and parasitics

    # A bus pin connected to N bits stands for its bits N-1 to 0, as on the
    # kit's cells and SRAMs.
    instances, widths = verilog_instances(handoff / f"{level}.v", level)
    connected = {}
    for name, instance in instances.items():
        for pin, expression in instance["connections"].items():
            width = connection_width(expression, widths)
            connected[(name, pin)] = instance["master"]
            if width > 1 or expression.strip().startswith("{"):
                for bit in range(width):
                    connected[(name, f"{pin}[{bit}]")] = instance["master"]
    for path in parasitics:
        spef_ports, spef_pins = spef_connections(path)
        absent = sorted(f"{name}:{pin}" for name, pin in spef_pins if (name, pin) not in connected)
        other = sorted({f"{name} ({master}/{connected[(name, pin)]})" for (name, pin), master in spef_pins.items()
                        if (name, pin) in connected and master and master != connected[(name, pin)]})
        if absent:
            failures.append(f"{path.name}: {counted(len(absent), 'instance pin')} missing from the netlist: "
                            f"{' '.join(absent[:6])}")
        if other:
            failures.append(f"{path.name}: {counted(len(other), 'instance')} with another master in the netlist: "
                            f"{' '.join(other[:6])}")
        port_names = {re.sub(r"\[\d+\]$", "", name) for name in ports} | set(ports)
        lost = sorted(spef_ports - port_names)
        if lost:
            failures.append(f"{path.name}: {counted(len(lost), 'port')} missing from the netlist: {' '.join(lost[:6])}")
        notes.append(f"{path.name}: {len(spef_pins)} instance pins and {len(spef_ports)} ports, "
                     f"netlist {len(instances)} instances")

    # partition instances
    if arguments.partition:
        partition_lef = read_lef_macro(arguments.partition_lef)
        partition_pins = {}
        for name, pin in partition_lef["pins"].items():
            if pin["use"] in SUPPLY_USES:
                continue
            base = re.sub(r"\[\d+\]$", "", name)
            partition_pins[base] = partition_pins.get(base, 0) + 1
        placed = [name for name, instance in instances.items() if instance["master"] == arguments.partition]
        if not placed:
            failures.append(f"the netlist has no instance of {arguments.partition}")
        for name in placed:
            for pin, expression in instances[name]["connections"].items():
                width = connection_width(expression, widths)
                if pin not in partition_pins:
                    failures.append(f"{name}: pin {pin} is not in the partition's LEF")
                elif width != partition_pins[pin]:
                    failures.append(f"{name}: pin {pin} is connected to {width} bits, the LEF has {partition_pins[pin]}")
            open_pins = sorted(set(partition_pins) - set(instances[name]["connections"]))
            if open_pins:
                notes.append(f"{name}: unconnected partition pins {' '.join(open_pins)}")
        notes.append(f"{arguments.partition}: {len(placed)} instances checked against its LEF")
    return failures, notes


# ----------------------------------------------------------------------------
# Timing against sign-off
# ----------------------------------------------------------------------------

def read_summary(path):
    if not path.exists():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: ends early")
    header = re.fullmatch(r"mode (\w+) corner (\w+)", lines[0])
    if not header:
        raise Unreadable(f"{path}: no mode and corner")
    result = {"mode": header.group(1), "corner": header.group(2), "findings": [], "unannotated": []}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "instances" and len(words) == 2:
            result["instances"] = int(words[1])
        elif re.fullmatch(r"annotation unannotated \d+ floating \d+ partial \d+", line):
            result["annotation"] = (int(words[2]), int(words[4]), int(words[6]))
        elif words[0] == "unannotated":
            result["unannotated"].append(words[1])
        elif words[0] == "setup" and len(words) >= 3:
            result["findings"].append((words[1], " ".join(words[2:])))
        elif words[0] == "worst" and len(words) in (3, 5) and words[1] in ("setup", "hold"):
            result[words[1]] = float(words[2])
            result[words[1] + "_path"] = " to ".join(words[3:])
        else:
            raise Unreadable(f"{path}: unparsed line '{line}'")
    for key in ("instances", "annotation", "setup", "hold"):
        if key not in result:
            raise Unreadable(f"{path}: no {key} line")
    return result


def signoff_figures(run, corners):
    report_path = run / "report.json"
    if not report_path.exists():
        raise Unreadable(f"{report_path}: missing")
    report = json.loads(report_path.read_text())
    figures = {}
    for short, long in corners.items():
        for mode_dir in sorted((run / "timing").iterdir()):
            mode = mode_dir.name
            worst = {}
            table = mode_dir / long / "sta.tsv"
            if not table.exists():
                raise Unreadable(f"{table}: missing")
            for line in open(table):
                words = line.rstrip("\n").split("\t")
                if words[0] == "worst":
                    worst[words[1]] = float(words[2])
            for kind, side in (("setup", "max"), ("hold", "min")):
                key = f"{kind}_slack_{mode}_{long}_ns"
                if key not in report["figures"]:
                    raise Unreadable(f"{report_path}: no figure {key}")
                if side not in worst or abs(worst[side] - report["figures"][key]) > 1e-6:
                    raise Unreadable(f"{table}: worst {side} {worst.get(side)} is not the report's {key}")
                figures[(mode, short, kind)] = report["figures"][key]
    return report, figures


def check_timing(arguments):
    corners = dict(item.split("=") for item in arguments.corner_names)
    lines = []
    failures = []
    report, figures = signoff_figures(arguments.signoff_run, corners)
    if report.get("verdict") != "PASS":
        failures.append(f"the sign-off run {arguments.signoff_run} ended {report.get('verdict')}, not PASS")
    for key, path in arguments.layout:
        recorded = report.get("inputs", {}).get(key)
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        if recorded != digest:
            failures.append(f"the sign-off run timed another {key} ({recorded} against {digest})")

    lines.append(f"tolerance {arguments.tolerance:.3f} ns against {arguments.signoff_run / 'report.json'}")
    lines.append(f"{'mode':6} {'corner':6} {'setup':>9} {'sign-off':>9} {'diff':>7}  "
                 f"{'hold':>9} {'sign-off':>9} {'diff':>7}  {'excepted':>8}")
    for path in arguments.summaries:
        try:
            result = read_summary(path)
        except Unreadable as error:
            failures.append(str(error))
            continue
        name = f"{result['mode']}/{result['corner']}"
        row = f"{result['mode']:6} {result['corner']:6}"
        for kind in ("setup", "hold"):
            key = (result["mode"], result["corner"], kind)
            if key not in figures:
                failures.append(f"{name}: the sign-off run has no {kind} figure")
                row += f" {result[kind]:9.3f} {'-':>9} {'-':>7} "
                continue
            difference = result[kind] - figures[key]
            row += f" {result[kind]:9.3f} {figures[key]:9.3f} {difference:+7.3f} "
            if abs(difference) > arguments.tolerance:
                failures.append(f"{name}: {kind} {result[kind]:.3f} ns against the sign-off's {figures[key]:.3f} ns, "
                                f"off by {difference:+.3f} ns ({result[kind + '_path']})")
        unannotated, floating, partial = result["annotation"]
        if unannotated or partial:
            failures.append(f"{name}: {counted(unannotated, 'loaded driver')} without parasitics, {partial} partly without: "
                            f"{' '.join(result['unannotated'][:5])}")
        excepted = 0
        for kind, text in result["findings"]:
            if kind in ("excepted", "waived"):
                excepted += 1
            else:
                failures.append(f"{name}: check_setup {kind} {text}")
        lines.append(f"{row} {excepted:8d}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("views timing: FAIL" if failures else "views timing: PASS")
    return lines, bool(failures)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_report(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--level", required=True)
    pins.add_argument("--handoff", type=Path, required=True)
    pins.add_argument("--def", dest="def_file", type=Path, required=True)
    pins.add_argument("--config", type=Path, required=True)
    pins.add_argument("--tech-lef", type=Path, required=True)
    pins.add_argument("--layer-map", type=Path, required=True)
    pins.add_argument("--modes", nargs="+", required=True)
    pins.add_argument("--corners", nargs="+", required=True)
    pins.add_argument("--spef-corners", nargs="+", required=True)
    pins.add_argument("--partition")
    pins.add_argument("--partition-lef", type=Path)
    pins.add_argument("--report", type=Path, required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("summaries", nargs="+", type=Path)
    timing.add_argument("--signoff-run", type=Path, required=True)
    timing.add_argument("--corner-names", nargs="+", required=True)
    timing.add_argument("--layout", nargs=2, action="append", default=[], metavar=("KEY", "FILE"))
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--report", type=Path, required=True)

    arguments = parser.parse_args()
    if arguments.command == "pins":
        try:
            failures, notes = check_level(arguments)
        except (Unreadable, OSError, KeyError, ValueError) as error:
            failures, notes = [f"cannot be checked: {error}"], []
        lines = [f"{arguments.level}: {note}" for note in notes]
        lines += [f"FAIL {arguments.level}: {failure}" for failure in failures]
        lines.append(f"views pins {arguments.level}: {'FAIL' if failures else 'PASS'}")
        write_report(arguments.report, lines)
        return 1 if failures else 0

    try:
        lines, failed = check_timing(arguments)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        lines, failed = [f"FAIL cannot be checked: {error}", "views timing: FAIL"], True
    write_report(arguments.report, lines)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
