#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains traced from a stitched netlist
# ============================================================================

import argparse
import re
import sys

import netlist

BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")


class Tracer:
    def __init__(self, module, directions, partitions):
        self.module = module
        self.directions = directions
        self.partitions = partitions
        self.sinks = {}
        self.drivers = {}
        self.pin_nets = []
        for index, (cell, name, pins) in enumerate(module.instances):
            nets = {}
            for pin, expression in pins.items():
                if cell in partitions:
                    bits = netlist.bits_of(expression, module.widths)
                    width = partitions[cell]["module"].widths.get(pin)
                    names = [f"{pin}[{bit}]" for bit in range(width[0], width[1] - 1, -1)] if width else [pin]
                    if len(names) != len(bits):
                        raise netlist.NetlistError(f"{name}.{pin}: {len(bits)} bits for {len(names)}")
                    direction = partitions[cell]["module"].directions[pin]
                else:
                    bits = netlist.bits_of(expression, module.widths)
                    names = [pin]
                    if cell not in directions or pin not in directions[cell]:
                        raise netlist.NetlistError(f"no model gives pin {pin} of {cell}")
                    direction = directions[cell][pin]
                for pin_name, net in zip(names, bits):
                    nets[pin_name] = net
                    table = self.drivers if direction == "output" else self.sinks
                    table.setdefault(net, []).append((index, pin_name))
            self.pin_nets.append(nets)
        for left, right in module.assigns:
            self.sinks.setdefault(right, []).append((None, left))

    def ends(self, net):
        """Scan inputs, partition scan inputs and output ports reached through buffers."""
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            current, invert = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.module.directions.get(current.split("[")[0]) == "output":
                found.append(("port", current, invert))
            for index, pin in self.sinks.get(current, []):
                if index is None:
                    queue.append((pin, invert))
                    continue
                cell, name, _ = self.module.instances[index]
                if BUFFER.match(cell):
                    output = "Y" if "_inv_" in cell else "X"
                    queue.append((self.pin_nets[index][output], invert ^ ("_inv_" in cell)))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", index, invert))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (index, pin), invert))
        return found

    def trace(self, port):
        flops, invert, net = [], 0, port
        length = 0
        while True:
            ends = [end for end in self.ends(net) if end[0] != "port" or end[1].startswith("scan_out[")]
            if len(ends) != 1:
                raise netlist.NetlistError(f"chain from {port}: {len(ends)} next stages after net {net}: "
                                           + ", ".join(str(end[1]) for end in ends[:4]))
            kind, where, flip = ends[0]
            invert ^= flip
            if kind == "port":
                return {"in": port, "out": where, "length": length, "invert": invert, "flops": flops}
            if kind == "flop":
                _, name, _ = self.module.instances[where]
                flops.append(name)
                length += 1
                net = self.pin_nets[where]["Q"]
            else:
                index, pin = where
                cell, name, _ = self.module.instances[index]
                inner = self.partitions[cell]["chains"][pin.replace("scan_in", "scan_out")]
                flops += [f"{name}/{flop}" for flop in inner["flops"]]
                length += inner["length"]
                invert ^= inner["invert"]
                net = self.pin_nets[index][pin.replace("scan_in", "scan_out")]
            if length > 100000:
                raise netlist.NetlistError(f"chain from {port} does not end")


def chains_of(path, top, directions, partitions):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"no module {top} in {path}")
    module = modules[top]
    tracer = Tracer(module, directions, partitions)
    width = module.widths.get("scan_in")
    if not width:
        raise netlist.NetlistError(f"{top} has no scan_in bus")
    chains = {}
    for bit in range(width[1], width[0] + 1):
        chain = tracer.trace(f"scan_in[{bit}]")
        chains[chain["out"]] = chain
    scanned = {flop for chain in chains.values() for flop in chain["flops"]}
    loose = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell) and name not in scanned]
    return module, chains, loose


def main():
    parser = argparse.ArgumentParser(description="Scan chains traced from a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog cell models")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--clocks", required=True, help="register clocks in shift mode")
    parser.add_argument("--chains", required=True, help="chain table to write")
    args = parser.parse_args()

    directions = netlist.cell_directions(args.models)
    partitions = {}
    try:
        for entry in args.partition:
            name, path = entry.split("=", 1)
            module, chains, loose = chains_of(path, name, directions, {})
            if loose:
                sys.exit(f"scan_chains: {len(loose)} scan flops of {name} on no chain, such as {loose[0]}")
            partitions[name] = {"module": module, "chains": {chain["in"].replace("scan_in", "scan_out"): chain
                                                             for chain in chains.values()}}
            for chain in chains.values():
                if chain["in"][7:] != chain["out"][8:]:
                    sys.exit(f"scan_chains: {name} chain from {chain['in']} leaves at {chain['out']}")
        module, chains, loose = chains_of(args.netlist, args.top, directions, partitions)
    except netlist.NetlistError as error:
        sys.exit(f"scan_chains: {error}")
    if loose:
        sys.exit(f"scan_chains: {len(loose)} scan flops of {args.top} on no chain, such as {loose[0]}")

    outputs = [chain["out"] for chain in chains.values()]
    if len(set(outputs)) != len(outputs):
        sys.exit("scan_chains: two chains share an output")

    # Shift clock of each chain
    ports, registers = {}, {}
    for line in open(args.clocks):
        words = line.split()
        if words and words[0] == "clock":
            ports[words[1]] = words[2:]
        elif words and words[0] == "register":
            registers[words[1].replace("\\", "").rsplit("/", 1)[0]] = words[2:]
    for chain in chains.values():
        found = set()
        for flop in chain["flops"]:
            if flop not in registers:
                sys.exit(f"scan_chains: {flop} of the chain from {chain['in']} has no clock in shift mode")
            for clock in registers[flop]:
                found.update(ports.get(clock, [f"?{clock}"]))
        if len(found) != 1 or next(iter(found)).startswith("?"):
            sys.exit(f"scan_chains: the chain from {chain['in']} shifts on {sorted(found) or 'no clock'}")
        chain["clock"] = found.pop()

    with open(args.chains, "w") as table:
        table.write(f"# chains of {args.top} traced from {args.netlist}\n")
        table.write("# in  out  length  invert  clock\n")
        for chain in sorted(chains.values(), key=lambda chain: int(chain["in"][8:-1])):
            table.write(f"{chain['in'][8:-1]:>4}  {chain['out'][9:-1]:>3}  {chain['length']:>6}  "
                        f"{chain['invert']:>6}  {chain['clock']}\n")
            print(f"{chain['in']:<13} -> {chain['out']:<13} {chain['length']:>5} flops  {chain['clock']}"
                  + ("  inverting" if chain["invert"] else ""))


if __name__ == "__main__":
    main()
