#!/usr/bin/env python3
# ============================================================================
# settle_stages.py
# Clock mux first stages swapped for the settling model
# ============================================================================

import argparse
import re
import sys

import netlist

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
MODELLED = re.compile(r"^sg13g2_dfrbpq_\d+$")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")


class Design:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.drivers = {}
        self.nets = []
        for index, (cell, name, pins) in enumerate(module.instances):
            nets = {}
            for pin, expression in pins.items():
                bits = netlist.bits_of(expression, module.widths)
                if len(bits) != 1:
                    continue
                nets[pin] = bits[0]
                if directions.get(cell, {}).get(pin) == "output":
                    self.drivers[bits[0]] = index
            self.nets.append(nets)
        self.aliases = dict(module.assigns)

    def sequential(self, index):
        cell = self.module.instances[index][0]
        pins = self.directions.get(cell)
        return pins is None or any(pin in pins for pin in CLOCK_PINS)

    def clock(self, index):
        """Port or driving cell at the root of an instance's clock pin."""
        net = self.nets[index].get("CLK")
        for _ in range(100):
            if net is None:
                return None
            net = self.aliases.get(net, net)
            if self.module.directions.get(net.split("[")[0]) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, name, _ = self.module.instances[driver]
            if not BUFFER.match(cell):
                return name
            net = self.nets[driver].get("A")
        return None

    def sources(self, index):
        """Registers and ports in the combinational fan-in of a D pin."""
        found, queue, seen = set(), [self.nets[index].get("D")], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            net = self.aliases.get(net, net)
            if self.module.directions.get(net.split("[")[0]) == "input":
                found.add(("port", net))
                continue
            driver = self.drivers.get(net)
            if driver is None:
                continue
            if self.sequential(driver):
                found.add(("register", driver))
                continue
            cell = self.module.instances[driver][0]
            for pin, pin_net in self.nets[driver].items():
                if self.directions[cell].get(pin) == "input":
                    queue.append(pin_net)
        return found


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser(description="Clock mux first stages swapped for the settling model")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models that give pin directions")
    parser.add_argument("--clocks", nargs="+", default=["clk_hr", "clk_lr"])
    parser.add_argument("--count", type=int, required=True, help="first stages that must be found")
    parser.add_argument("--model", required=True, help="module that replaces the kit cell")
    parser.add_argument("--output", required=True, help="netlist copy to write")
    parser.add_argument("--stages", required=True, help="list of the swapped instances to write")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    if args.top not in modules:
        sys.exit(f"settle_stages: no module {args.top} in {args.netlist}")
    design = Design(modules[args.top], netlist.cell_directions(args.models))

    # Registers of the source clocks fed from another clock
    stages = []
    for index, (cell, name, pins) in enumerate(design.module.instances):
        if "CLK" not in pins or "D" not in pins or not design.sequential(index):
            continue
        clock = design.clock(index)
        if clock not in args.clocks:
            continue
        foreign = sorted({design.module.instances[source][1] for kind, source in design.sources(index)
                          if kind == "register" and design.clock(source) != clock})
        if foreign:
            stages.append((index, cell, name, clock, foreign))

    for index, cell, name, clock, foreign in stages:
        print(f"settle_stages: {name} ({cell}) on {clock}, fed from {', '.join(foreign)}")
    if len(stages) != args.count:
        sys.exit(f"settle_stages: {len(stages)} first stages on {' '.join(args.clocks)} in {args.netlist}, "
                 f"{args.count} expected")
    for index, cell, name, clock, foreign in stages:
        if not MODELLED.match(cell):
            sys.exit(f"settle_stages: {name} is a {cell}, which {args.model} does not model")

    # Netlist copy
    text = open(args.netlist).read()
    for index, cell, name, clock, foreign in stages:
        pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+)" + re.escape(escaped(name).rstrip())
                             + r"(?=[\s(])", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + args.model + match.group(2)
                                   + escaped(name).rstrip(), text)
        if count != 1:
            sys.exit(f"settle_stages: {count} instances named {name} in the netlist text")
    with open(args.output, "w") as output:
        output.write(f"// Generated by scripts/settle_stages.py from {args.netlist}\n")
        output.write(text)
    with open(args.stages, "w") as output:
        output.write(f"# Generated by scripts/settle_stages.py from {args.netlist}\n")
        for index, cell, name, clock, foreign in stages:
            output.write(f"{name} {cell} {clock}\n")


if __name__ == "__main__":
    main()
