#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan rules of a placed level
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Sizes in um. The north band is the strip above the partitions.
TARGETS = {
    "tone_chan": {
        "core": (1430.4, 1062.2),
        "size_tolerance": 0.01,
        "utilization_max": 0.60,
        "macro_count": 4,
        "max_routing_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
        "chains": 4,
    },
    "deneb_bfa": {
        "die": (6607.7, 1311.7),
        "die_area_max": 8.7e6,
        "aspect": (4.95, 5.05),
        "size_tolerance": 0.01,
        "utilization_max": 0.60,
        "macro_count": 8,
        "max_routing_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal2",
        "channel": 20.0,
        "channel_max": 25.0,
        "north_band_min": 170.0,
        "partitions": ["tone_chan"],
        "chains": 10,
    },
}
# The 1024x32 memory option: two SRAMs a partition and two in the loop, on
# an outline of at most 8,200,000 um2
OPTION_TARGETS = {
    "1024x32": {
        "tone_chan": dict(TARGETS["tone_chan"], core=(1354.56, 1013.04), macro_count=2),
        "deneb_bfa": dict(TARGETS["deneb_bfa"], die=(6304.32, 1262.52), die_area_max=8.2e6, macro_count=6),
    },
}
SCAN_MAX_LENGTH = 700
SRAM_PIN_CLEARANCE = 60.0
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "class": None}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def def_sections(path):
    sections = {}
    current = None
    lines = []
    header = []
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;", stripped)
        if match:
            current = match.group(1)
            lines = []
            continue
        if current and stripped == "END " + current:
            sections[current] = " ".join(lines)
            current = None
            continue
        if current:
            lines.append(stripped)
        else:
            header.append(stripped)
    sections["HEADER"] = "\n".join(header)
    return sections


def parse_def(path, required):
    sections = def_sections(path)
    header = sections["HEADER"]
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    for name in required:
        if name not in sections:
            raise CheckError(f"DEF has no {name} section")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "scale": scale}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", header, re.M)
    design["rows"] = [tuple(float(value) / scale if index in (0, 1, 5, 6) else value
                            for index, value in enumerate(row)) for row in rows]

    components = {}
    for item in sections.get("COMPONENTS", "").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", item)
        if not match:
            if item.strip():
                raise CheckError(f"unparsed component: {item.strip()[:80]}")
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in sections.get("PINS", "").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", item)
        if not match:
            if item.strip():
                raise CheckError(f"unparsed pin: {item.strip()[:80]}")
            continue
        body = match.group(3)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        pins[match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else None,
            "layers": [layer[0] for layer in layers],
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for item in sections.get("NETS", "").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", item)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        nets[match.group(1)] = connections
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edge_of(location, die, tolerance=0.5):
    x, y = location
    x_low, y_low, x_high, y_high = die
    if abs(y - y_high) <= tolerance:
        return "north"
    if abs(y - y_low) <= tolerance:
        return "south"
    if abs(x - x_low) <= tolerance:
        return "west"
    if abs(x - x_high) <= tolerance:
        return "east"
    return "inside"


def macro_boxes(design, lef):
    boxes = {}
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master and master["class"] == "BLOCK":
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["location"]
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_size(design, target, settings, failures):
    tolerance = target["size_tolerance"]
    if "core" in target:
        core = [float(value) for value in settings["CORE_AREA"].split()]
        width, height = core[2] - core[0], core[3] - core[1]
        want_width, want_height = target["core"]
        if abs(width / want_width - 1) > tolerance or abs(height / want_height - 1) > tolerance:
            failures.append(f"size: core {width:.2f} x {height:.2f} um, planned {want_width} x {want_height}")
    if "die" in target:
        die = design["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        want_width, want_height = target["die"]
        if abs(width / want_width - 1) > tolerance or abs(height / want_height - 1) > tolerance:
            failures.append(f"size: die {width:.2f} x {height:.2f} um, planned {want_width} x {want_height}")
        if "die_area_max" in target and width * height > target["die_area_max"]:
            failures.append(f"size: die area {width * height:,.0f} um2, at most {target['die_area_max']:,.0f}")
        if "aspect" in target and not target["aspect"][0] <= width / height <= target["aspect"][1]:
            failures.append(f"size: aspect {width / height:.3f}, planned {target['aspect'][0]} to {target['aspect'][1]}")


def check_utilization(design, lef, target, settings, failures, notes):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = lef.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        area = master["size"][0] * master["size"][1]
        # Hardened partitions are not part of the level's own placement area.
        if component["master"] in target.get("partitions", []):
            core_area -= area
        elif master["class"] in ("CORE", "BLOCK") and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            used += area
    utilization = used / core_area
    notes.append(f"utilization {utilization:.3f} of {core_area:.0f} um2")
    if utilization > target["utilization_max"]:
        failures.append(f"utilization: {utilization:.3f} above {target['utilization_max']}")


def check_macros(design, lef, target, settings, failures):
    boxes = macro_boxes(design, lef)
    if len(boxes) != target["macro_count"]:
        failures.append(f"macros: {len(boxes)} placed, {target['macro_count']} planned")
    die = design["die"]
    names = sorted(boxes)
    for name in names:
        component = design["components"][name]
        box = boxes[name]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"macros: {name} outside the die")
        if component["master"].startswith("RM_IHPSG13"):
            # The SRAM pins lie on the bottom edge of the master: N turns
            # them south, FS north. The pin edge must face open core, with
            # no other macro nearer than SRAM_PIN_CLEARANCE across its width.
            if component["orient"] not in ("N", "FS"):
                failures.append(f"orientation: {name} is {component['orient']}, N or FS planned")
                continue
            facing_south = component["orient"] == "N"
            edge = box[1] if facing_south else box[3]
            clearance = (edge - die[1]) if facing_south else (die[3] - edge)
            for other_name, other in boxes.items():
                if other_name == name or other[0] >= box[2] or other[2] <= box[0]:
                    continue
                gap = edge - other[3] if facing_south else other[1] - edge
                if gap >= 0:
                    clearance = min(clearance, gap)
            if clearance < SRAM_PIN_CLEARANCE:
                failures.append(f"orientation: pins of {name} ({component['orient']}) face {clearance:.1f} um "
                                f"of open core, at least {SRAM_PIN_CLEARANCE} planned")
        elif component["orient"] != "N":
            failures.append(f"orientation: {name} is {component['orient']}, N planned")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"macros: {first} overlaps {second}")
    return boxes


def check_keepouts(design, lef, boxes, settings, failures):
    halo_pins = float(settings.get("MACRO_HALO_PINS", "0"))
    halo_sides = float(settings.get("MACRO_HALO_SIDES", "0"))
    core = [float(value) for value in settings["CORE_AREA"].split()]
    zones = []
    for name, box in boxes.items():
        component = design["components"][name]
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        pins_bottom = component["orient"] == "N"
        left = halo_sides if box[0] > core[0] + 0.01 else 0
        right = halo_sides if box[2] < core[2] - 0.01 else 0
        bottom = (halo_pins if pins_bottom else halo_sides) if box[1] > core[1] + 0.01 else 0
        top = (halo_sides if pins_bottom else halo_pins) if box[3] < core[3] - 0.01 else 0
        zones.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    intruders = 0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master["class"] != "CORE" or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = master["size"]
        for macro, zone in zones:
            if x < zone[2] - 0.001 and zone[0] < x + width - 0.001 and y < zone[3] - 0.001 and zone[1] < y + height - 0.001:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"keep-out: {name} lies in the keep-out of {macro}")
    if intruders > 5:
        failures.append(f"keep-out: {intruders} cells in keep-outs in all")


def check_columns(design, boxes, target, settings, failures, notes):
    if "channel" not in target:
        return
    blocks = sorted((box for name, box in boxes.items()
                     if not design["components"][name]["master"].startswith("RM_IHPSG13")), key=lambda box: box[0])
    srams = [box for name, box in boxes.items() if design["components"][name]["master"].startswith("RM_IHPSG13")]
    if len(blocks) != 4:
        failures.append(f"columns: {len(blocks)} partitions placed, 4 planned")
        return
    width = blocks[0][2] - blocks[0][0]
    loop_low = min(box[0] for box in srams)
    loop_high = max(box[2] for box in srams)
    # The loop column may be wider than its SRAMs, which then sit in its
    # middle with a corridor of cells and wires at each side.
    if "LOOP_COLUMN_WIDTH" in settings:
        corridor = (float(settings["LOOP_COLUMN_WIDTH"]) - (loop_high - loop_low)) / 2
        loop_low, loop_high = loop_low - corridor, loop_high + corridor
    edges = [blocks[0], blocks[1], (loop_low, 0, loop_high, 0), blocks[2], blocks[3]]
    expected = [target["channel"], None, None, target["channel"]]
    for index in range(4):
        gap = edges[index + 1][0] - edges[index][2]
        if expected[index] is not None and abs(gap - expected[index]) > 0.5:
            failures.append(f"columns: channel {index} is {gap:.2f} um, {expected[index]} planned")
        if gap < 0:
            failures.append(f"columns: column {index + 1} overlaps column {index}")
        if "channel_max" in target and gap > target["channel_max"]:
            failures.append(f"columns: channel {index} is {gap:.2f} um, under {target['channel_max']} planned")
    if not (blocks[1][2] < loop_low and loop_high < blocks[2][0]):
        failures.append("columns: the loop column does not lie between u_tone1 and u_tone2")
    if loop_high - loop_low > width + 0.01:
        failures.append(f"columns: loop column {loop_high - loop_low:.2f} um wider than a partition")
    band = design["die"][3] - max(box[3] for box in blocks)
    notes.append(f"north band {band:.1f} um")
    if band < target["north_band_min"]:
        failures.append(f"columns: north band {band:.1f} um, at least {target['north_band_min']} planned")


def check_pins(design, boxes, level, target, failures):
    die = design["die"]
    max_layer = LAYER_ORDER.index(target["max_routing_layer"])
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if target["supply_pin_layer"] not in pin["layers"]:
                failures.append(f"pins: supply pin {name} not on {target['supply_pin_layer']}")
            continue
        if pin["location"] is None:
            failures.append(f"pins: {name} is not placed")
            continue
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > max_layer:
                failures.append(f"pins: {name} on {layer}, above {target['max_routing_layer']}")
        edge = edge_of(pin["location"], die)
        x = pin["location"][0]
        if edge in ("west", "east", "inside"):
            failures.append(f"pins: {name} on the {edge} edge, only north and south carry pins")
            continue
        if level == "tone_chan":
            srams = sorted(boxes.values(), key=lambda box: box[0])
            # The window lies between the western and the eastern SRAMs, or
            # east of a stack that holds all of them.
            middle = (die[0] + die[2]) / 2
            window = (max([box[2] for box in srams if box[0] < middle], default=die[0]),
                      min([box[0] for box in srams if box[0] > middle], default=die[2]))
            want = "south" if re.match(r"^(scan_|test_mode)", name) else "north"
            if edge != want:
                failures.append(f"pins: {name} on the {edge} edge, {want} planned")
            if not window[0] <= x <= window[1]:
                failures.append(f"pins: {name} at x = {x:.2f} um, outside the window {window[0]:.2f} to {window[1]:.2f}")
        else:
            blocks = sorted((box for pin_name, box in boxes.items()
                             if not design["components"][pin_name]["master"].startswith("RM_IHPSG13")),
                            key=lambda box: box[0])
            north = re.match(r"^(adc_|clk_hr$|clk_lr$)", name)
            want = "north" if north else "south"
            if edge != want:
                failures.append(f"pins: {name} on the {edge} edge, {want} planned")
            elif north and x > blocks[1][2]:
                failures.append(f"pins: {name} at x = {x:.2f} um, east of the western partitions")
            elif not north and not blocks[1][2] <= x <= blocks[2][0]:
                failures.append(f"pins: {name} at x = {x:.2f} um, outside the loop column")


def check_layers(settings, target, failures):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer != target["max_routing_layer"]:
        failures.append(f"layers: MAX_ROUTING_LAYER is {layer}, {target['max_routing_layer']} planned")


def trace_driver(design, lef, net, owners):
    """The flop or port behind a net, through buffers."""
    for depth in range(32):
        driver = None
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                if design_pin_direction(design, pin) == "INPUT":
                    return ("PIN", pin)
                continue
            master = lef[design["components"][component]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver = (component, pin)
        if driver is None:
            return None
        component = driver[0]
        master_name = design["components"][component]["master"]
        if PASS_THROUGH.match(master_name):
            net = owners.get((component, "A"))
            continue
        return driver
    return None


def design_pin_direction(design, pin):
    return design["pins"].get(pin, {}).get("direction")


def check_chains(design, lef, target, chain_report, settings, failures, notes):
    owners = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            owners[connection] = net
    flops = [name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])]
    if not flops:
        failures.append("chains: no scan flops in the layout")
        return

    predecessor = {}
    for flop in flops:
        net = owners.get((flop, "SCD"))
        if net is None:
            failures.append(f"chains: {flop} has no scan data")
            continue
        driver = trace_driver(design, lef, net, owners)
        if driver is None:
            failures.append(f"chains: scan data of {flop} is not driven by a flop or a scan input")
            continue
        predecessor[flop] = driver

    successor = {}
    starts = {}
    for flop, driver in predecessor.items():
        if driver[0] == "PIN":
            starts[driver[1]] = flop
        elif driver[1] != "Q":
            failures.append(f"chains: scan data of {flop} comes from {driver[0]}/{driver[1]}")
        elif driver[0] in successor:
            failures.append(f"chains: {driver[0]} feeds two scan inputs")
        else:
            successor[driver[0]] = flop

    ports = settings["SCAN_PORTS"].split()
    if len(ports) != target["chains"]:
        failures.append(f"chains: {len(ports)} scan ports configured, {target['chains']} planned")
    domains = read_chain_domains(chain_report)
    seen = set()
    for pair in ports:
        scan_in, scan_out = pair.split(":")
        first = starts.get(scan_in)
        if first is None:
            failures.append(f"chains: {scan_in} starts no chain")
            continue
        members = [first]
        while members[-1] in successor and len(members) <= len(flops):
            members.append(successor[members[-1]])
        seen.update(members)
        out_net = owners.get(("PIN", scan_out))
        last = trace_driver(design, lef, out_net, owners) if out_net else None
        if last is None or last[0] != members[-1]:
            failures.append(f"chains: {scan_out} is not driven by the last flop of the chain from {scan_in}")
        if len(members) > SCAN_MAX_LENGTH:
            failures.append(f"chains: {scan_in} holds {len(members)} flops, at most {SCAN_MAX_LENGTH}")
        domain = domains.get(scan_out)
        if domain is None:
            failures.append(f"chains: the chain report has no line for {scan_out}")
        elif domain["flops"] != len(members):
            failures.append(f"chains: report gives {domain['flops']} flops on {scan_out}, the layout {len(members)}")
        notes.append(f"chain {scan_in} -> {scan_out}: {len(members)} flops, {domain['domain'] if domain else '?'}")
    unchained = len(flops) - len(seen)
    if unchained:
        failures.append(f"chains: {unchained} scan flops on no chain")
    excluded = settings.get("SCAN_EXCLUDE_DOMAINS", "").split()
    for port, domain in domains.items():
        if domain["domain"] in excluded:
            failures.append(f"chains: {port} runs in the excluded domain {domain['domain']}")


def read_chain_domains(path):
    domains = {}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("port"):
        raise CheckError(f"{path} is not a chain report")
    for line in lines[1:]:
        words = line.split()
        if len(words) < 3 or not words[2].isdigit():
            raise CheckError(f"unparsed chain report line: {line}")
        domains[words[0]] = {"domain": words[1], "flops": int(words[2])}
    return domains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

GROUPS = ["size", "utilization", "macros", "keepouts", "columns", "pins", "layers", "chains"]


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--only", help="comma-separated groups: " + ",".join(GROUPS))
    parser.add_argument("--option", default="512x32", choices=["512x32"] + sorted(OPTION_TARGETS))
    args = parser.parse_args()

    groups = args.only.split(",") if args.only else GROUPS
    for group in groups:
        if group not in GROUPS:
            parser.error(f"unknown group {group}")
    target = OPTION_TARGETS[args.option][args.level] if args.option in OPTION_TARGETS else TARGETS[args.level]
    failures = []
    notes = []
    try:
        settings = read_make_settings(args.config)
        lef = read_lef_macros(args.lef)
        required = ["PINS", "COMPONENTS"] + (["NETS"] if "chains" in groups else [])
        design = parse_def(args.def_file, required)
        boxes = macro_boxes(design, lef)
        if "size" in groups:
            check_size(design, target, settings, failures)
        if "utilization" in groups:
            check_utilization(design, lef, target, settings, failures, notes)
        if "macros" in groups:
            check_macros(design, lef, target, settings, failures)
        if "keepouts" in groups:
            check_keepouts(design, lef, boxes, settings, failures)
        if "columns" in groups:
            check_columns(design, boxes, target, settings, failures, notes)
        if "pins" in groups:
            check_pins(design, boxes, args.level, target, failures)
        if "layers" in groups:
            check_layers(settings, target, failures)
        if "chains" in groups:
            if not args.chains:
                raise CheckError("chains: no chain report given")
            check_chains(design, lef, target, args.chains, settings, failures, notes)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {args.level}: cannot check: {error}")
        return 2

    for note in notes:
        print(f"note {note}")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"PASS {args.level}: {', '.join(groups)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
