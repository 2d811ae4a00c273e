#!/usr/bin/env python3
# ============================================================================
# sram_bits.py
# SRAM word bits that the bench runs see at 0 and 1
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench_runs import Bench, run_bench  # noqa: E402

WIDTH = 32
MONITOR_LINE = re.compile(r"^SRAM BITS (\S+) writes (\d+) zero ([0-9a-fA-F]+) one ([0-9a-fA-F]+) "
                          r"reads (\d+) zero ([0-9a-fA-F]+) one ([0-9a-fA-F]+)")


# ----------------------------------------------------------------------------
# Runs of the sign-off configurations
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, top, files, plusargs):
        self.top = top
        self.files = [file for file in files if not file.startswith("rtl/")]
        self.plusargs = plusargs.split()
        self.name = "-".join([top] + [word.lstrip("+").replace("=", "_") for word in self.plusargs
                                      if not word.startswith("+verilator")])


def read_config(root, path, seen=None):
    seen = seen if seen is not None else set()
    with open(os.path.join(root, path), "rb") as text:
        config = tomllib.load(text)
    design = config.get("design")
    extras = list(config.get("extra_bench", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include in seen:
            continue
        seen.add(include)
        more_design, more_extras = read_config(root, include, seen)
        design = design or more_design
        extras += more_extras
    return design, extras


def config_runs(root, path):
    design, extras = read_config(root, path)
    if not design:
        raise ValueError(f"{path} names no design file")
    with open(os.path.join(root, design)) as text:
        bench = json.load(text)["bench"]
    runs = [Run(bench["top"], bench["files"], plusargs) for plusargs in bench["plusargs"]]
    for extra in extras:
        for plusargs in extra.get("plusargs", [""]):
            runs.append(Run(extra["top"], extra["files"], plusargs))
    return runs


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def bit_list(mask):
    bits = [index for index in range(WIDTH) if mask >> index & 1]
    spans = []
    for index in bits:
        if spans and spans[-1][1] == index - 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in spans) or "none"


def classify(zero, one):
    full = (1 << WIDTH) - 1
    return zero & ~one & full, one & ~zero & full, ~(zero | one) & full


def instance_name(path):
    # bench.dut.PATH.u_bit_monitor
    parts = path.split(".")
    return ".".join(parts[2:-1])


def main():
    parser = argparse.ArgumentParser(description="SRAM word bits seen by the bench runs")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--configs", nargs="+", required=True)
    parser.add_argument("--bench", action="append", default=[],
                        help="a run that no configuration lists, as NAME:TOP:FILES[:PLUSARGS]")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--monitor", nargs="+", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--not-built", required=True)
    parser.add_argument("--failed", required=True)
    parser.add_argument("--only", help="run only the runs whose name holds this text")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    args.root = os.path.abspath(args.root)
    args.models = [os.path.abspath(path) for path in args.models + args.monitor]
    sources = [os.path.abspath(path) for path in args.sources]

    runs = {}
    try:
        for config in args.configs:
            for run in config_runs(args.root, config):
                runs.setdefault(run.name, run)
        for text in args.bench:
            bench = Bench(text)
            run = Run(bench.top, bench.files, " ".join(bench.plusargs))
            runs.setdefault(run.name, run)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"sram-bits: {error}")
        return 1
    if args.only:
        runs = {name: run for name, run in runs.items() if args.only in name}
    if not runs:
        print("sram-bits: no run")
        return 1

    # Bits seen per instance, over all runs: writes, zero, one, reads, zero, one
    seen = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_bench, args, run, sources, os.path.join(args.out, "runs", name))
                   for name, run in sorted(runs.items())}
        for name, future in futures.items():
            result, line = future.result()
            log = os.path.join(args.out, "runs", name, "run.log")
            monitors = []
            if os.path.exists(log):
                with open(log, errors="replace") as text:
                    monitors = [MONITOR_LINE.match(entry) for entry in text]
                monitors = [match for match in monitors if match]
            print(f"sram-bits: {name}: {result}, {len(monitors)} SRAMs: {line}")
            if result != "pass":
                problems.append(f"{name} ended {result}")
            if not monitors:
                problems.append(f"{name} printed no monitor line")
            for match in monitors:
                values = [int(match.group(2)), int(match.group(3), 16), int(match.group(4), 16),
                          int(match.group(5)), int(match.group(6), 16), int(match.group(7), 16)]
                key = (match.group(1).split(".")[0], instance_name(match.group(1)))
                total = seen.setdefault(key, [0] * 6)
                for index, value in enumerate(values):
                    total[index] = total[index] + value if index in (0, 3) else total[index] | value

    # The partition's SRAMs over its own benches and the four copies in the
    # block
    merged = {}
    for (top, instance), values in seen.items():
        if ".u_accum." not in "." + instance:
            continue
        key = ("tone_chan (all benches)", instance[instance.index("u_accum"):])
        total = merged.setdefault(key, [0] * 6)
        for index, value in enumerate(values):
            total[index] = total[index] + value if index in (0, 3) else total[index] | value

    rows = [("Build", "Bench top", "Instance", "Port", "Words", "0 only", "1 only", "never")]
    for (top, instance), values in sorted(seen.items()) + sorted(merged.items()):
        for port, offset in (("write", 0), ("read", 3)):
            zero_only, one_only, never = classify(values[offset + 1], values[offset + 2])
            rows.append((args.build, top, instance, port, str(values[offset]), bit_list(zero_only),
                         bit_list(one_only), bit_list(never)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "sram_bits.txt")
    with open(table, "w") as output:
        for number, row in enumerate(rows):
            output.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            if number == 0:
                output.write("  ".join("-" * width for width in widths) + "\n")
    with open(table) as output:
        print(output.read(), end="")

    if problems:
        for problem in problems:
            print(f"sram-bits: FAIL: {problem}")
        return 1
    print(f"sram-bits: {len(runs)} runs, table in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
