#!/usr/bin/env python3
# ============================================================================
# size_partition.py
# Partition core height from the synthesized cell area
# ============================================================================

import argparse
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Plain flop and the scan flop that replaces it after the floorplan
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_cell_counts(path):
    counts = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+((?:sg13g2_|RM_IHPSG13)\S+)\s*$", line)
        if match:
            counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not counts:
        raise SystemExit(f"size_partition: no cell lines in {path}")
    return counts


def read_liberty_areas(path, names):
    text = open(path).read()
    areas = {}
    for name in names:
        match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)' % re.escape(name), text)
        if not match:
            raise SystemExit(f"size_partition: {name} not in {path}")
        areas[name] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description="Partition core height from the synthesized cell area")
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--core-width", type=float, required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    args = parser.parse_args()

    counts = read_cell_counts(args.cells)
    areas = read_liberty_areas(args.liberty, list(SCAN_TWINS) + list(SCAN_TWINS.values()))

    macro_area = sum(area for name, (count, area) in counts.items() if name.startswith("RM_IHPSG13"))
    cell_area = sum(area for name, (count, area) in counts.items() if not name.startswith("RM_IHPSG13"))
    scan_area = sum(count * (areas[SCAN_TWINS[name]] - areas[name])
                    for name, (count, area) in counts.items() if name in SCAN_TWINS)
    placed_area = macro_area + cell_area + scan_area

    rows = round(placed_area / args.utilization / args.core_width / ROW_HEIGHT)
    height = rows * ROW_HEIGHT
    utilization = placed_area / (args.core_width * height)

    print(f"SRAMs            {macro_area:12,.1f} um2")
    print(f"cells            {cell_area:12,.1f} um2")
    print(f"scan flops       {scan_area:12,.1f} um2")
    print(f"placed area      {placed_area:12,.1f} um2")
    print(f"core width       {args.core_width:12,.2f} um")
    print(f"rows             {rows:12d}")
    print(f"core height      {height:12,.2f} um")
    print(f"utilization      {100 * utilization:12.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
