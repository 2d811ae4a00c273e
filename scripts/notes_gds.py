#!/usr/bin/env python3
# ============================================================================
# notes_gds.py
# Drawn metal extents of a merged GDS by layer
# ============================================================================

import argparse
import hashlib
import sys


def drawn_layers(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if line.startswith("#") or len(words) != 4:
            continue
        if "NET" in words[1].split(","):
            layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Drawn metal extents of a merged GDS by layer")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    import klayout.db as db

    layers = drawn_layers(arguments.layer_map)
    if not layers:
        sys.exit(f"notes_gds: {arguments.layer_map}: no drawn layers")
    digest = hashlib.sha256()
    with open(arguments.gds, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    layout = db.Layout()
    layout.read(arguments.gds)
    if abs(layout.dbu - 0.001) > 1e-12:
        sys.exit(f"notes_gds: {arguments.gds}: database unit {layout.dbu} um, where 0.001 um is read")
    cell = layout.cell(arguments.top)
    if cell is None:
        sys.exit(f"notes_gds: {arguments.gds}: no cell {arguments.top}")

    # Extents over the whole hierarchy, partitions, SRAMs and cells included
    box = cell.bbox()
    lines = ["# drawn extents in database units of 0.001 um",
             f"source sha256 {digest.hexdigest()}",
             f"cell {arguments.top} {box.left} {box.bottom} {box.right} {box.top}"]
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        extent = cell.bbox(index) if index is not None else db.Box()
        if extent.empty():
            lines.append(f"layer {name} {number} {datatype} empty")
        else:
            lines.append(f"layer {name} {number} {datatype} {extent.left} {extent.bottom} {extent.right} {extent.top}")
    lines.append(f"end {len(layers)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
