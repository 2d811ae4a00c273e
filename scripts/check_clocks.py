#!/usr/bin/env python3
# ============================================================================
# check_clocks.py
# Insertion delay, skew and port-register arrival of clk_core
# ============================================================================

import argparse
import math
import sys


def read_dump(path):
    sinks, port_registers, header, ended = {}, set(), None, False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "mode" and len(words) == 4:
            header = (words[1], words[3])
        elif words[0] == "sink" and len(words) == 4 and words[2] == "-":
            sinks[words[1].replace("\\", "")] = ([], float("nan"))
        elif words[0] == "sink" and len(words) == 4:
            arrival = float(words[3])
            if not math.isfinite(arrival):
                raise ValueError(f"{path}:{number}: arrival {words[3]}")
            sinks[words[1].replace("\\", "")] = (words[2].split(","), arrival)
        elif words[0] == "port_register" and len(words) == 3:
            port_registers.add(words[2].replace("\\", ""))
        elif words[0] == "port_gate" and len(words) == 3:
            pass
        elif words[0] == "end" and len(words) == 1:
            ended = True
        else:
            raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    if header is None or not ended:
        raise ValueError(f"{path}: no header or no end line")
    return header, sinks, port_registers


def spread(values):
    return max(values) - min(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and port-register arrival of clk_core")
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--skew", type=float, required=True, help="largest spread of clk_core arrivals")
    parser.add_argument("--insertion", type=float, nargs=2, help="least and largest insertion delay")
    parser.add_argument("--insertion-corner", default="slow")
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--partition-skew", type=float)
    parser.add_argument("--port-window", type=float, help="largest distance from the clock's mean arrival")
    parser.add_argument("--port-corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--label", default="")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, failures = [], []
    lines.append(f"clock report of {args.clock} {args.label}".rstrip())
    lines.append("")
    columns = "{:<6}  {:<6}  {:>6}  {:>22}  {:>9}  {:>14}  {:>11}"
    lines.append(columns.format("mode", "corner", "sinks", "insertion (ns)", "skew", "partition skew",
                                "port offset"))

    for path in args.dumps:
        try:
            (mode, corner), sinks, port_registers = read_dump(path)
        except (OSError, ValueError) as error:
            sys.exit(f"check_clocks: {error}")
        tag = f"{mode}/{corner}"

        core = {pin: arrival for pin, (clocks, arrival) in sinks.items() if args.clock in clocks}
        if not core:
            failures.append(f"{tag}: no register or SRAM clock pin on {args.clock}")
            continue
        unclocked = [pin for pin, (clocks, _) in sinks.items() if not clocks]
        if unclocked:
            failures.append(f"{tag}: {len(unclocked)} clock pins reached by no clock, such as {unclocked[0]}")
        unknown = [pin for pin, arrival in core.items() if math.isnan(arrival)]
        if unknown:
            failures.append(f"{tag}: no arrival at {len(unknown)} pins, such as {unknown[0]}")
            continue

        earliest = min(core, key=core.get)
        latest = max(core, key=core.get)
        skew = core[latest] - core[earliest]
        if skew > args.skew:
            failures.append(f"{tag}: skew {skew:.3f} ns over {args.skew} ns, {earliest} {core[earliest]:.3f} to "
                            f"{latest} {core[latest]:.3f}")
        if args.insertion and corner == args.insertion_corner:
            low, high = args.insertion
            if core[earliest] < low or core[latest] > high:
                failures.append(f"{tag}: insertion {core[earliest]:.3f} to {core[latest]:.3f} ns outside "
                                f"{low} to {high} ns")

        worst_partition = float("nan")
        for partition in args.partitions:
            inside = [arrival for pin, arrival in core.items() if pin.startswith(partition + "/")]
            if not inside:
                failures.append(f"{tag}: no {args.clock} pin in {partition}")
                continue
            if not spread(inside) <= worst_partition:
                worst_partition = spread(inside)
            if spread(inside) > args.partition_skew:
                failures.append(f"{tag}: skew in {partition} {spread(inside):.3f} ns over {args.partition_skew} ns")

        # Port-path registers against the mean over the block's own
        # registers of their clock, SRAM pins and partitions left out.
        worst_port = float("nan")
        if args.port_window is not None and corner in args.port_corners:
            if not port_registers:
                failures.append(f"{tag}: no port-path registers found")
            own = [(pin, clocks, arrival) for pin, (clocks, arrival) in sinks.items() if pin.endswith("/CLK")
                   and not any(pin.startswith(partition + "/") for partition in args.partitions)]
            worst_port = 0.0
            for register in sorted(port_registers):
                pin = register + "/CLK"
                if pin not in sinks or len(sinks[pin][0]) != 1:
                    failures.append(f"{tag}: port-path register {register} has no single clock")
                    continue
                clock = sinks[pin][0][0]
                mean = sum(arrival for _, clocks, arrival in own if clocks == [clock]) / \
                    sum(1 for _, clocks, _ in own if clocks == [clock])
                offset = sinks[pin][1] - mean
                worst_port = max(worst_port, abs(offset))
                if abs(offset) > args.port_window:
                    failures.append(f"{tag}: {register} ({clock}) {offset:+.3f} ns from the mean {mean:.3f} ns")

        def figure(value):
            return "." if math.isnan(value) else f"{value:.3f}"

        lines.append(columns.format(mode, corner, len(core), f"{core[earliest]:.3f} to {core[latest]:.3f}",
                                    figure(skew), figure(worst_partition), figure(worst_port)))

    lines.append("")
    for failure in failures[:40]:
        lines.append("FAIL " + failure)
    if len(failures) > 40:
        lines.append(f"FAIL and {len(failures) - 40} more")
    lines.append(f"CLOCKS {'FAIL' if failures else 'PASS'} {args.label}".rstrip())
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
