#!/usr/bin/env python3
# ============================================================================
# sdf_missing.py
# SDF entries for cells missing from a netlist
# ============================================================================

import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description="SDF entries for cells missing from a netlist")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    if args.top not in modules:
        sys.exit(f"sdf_missing: no module {args.top} in {args.netlist}")
    instances = {name for _, name, _ in modules[args.top].instances}

    missing = 0
    for line in open(args.sdf):
        words = line.split()
        if len(words) >= 3 and words[0] == "(INTERCONNECT":
            endpoint = words[2].replace("\\", "")
        elif len(words) == 2 and words[0] == "(INSTANCE":
            endpoint = words[1].rstrip(")").replace("\\", "") + "/"
        else:
            continue
        if "/" in endpoint and endpoint.rsplit("/", 1)[0] not in instances:
            missing += 1
    print(missing)


if __name__ == "__main__":
    main()
