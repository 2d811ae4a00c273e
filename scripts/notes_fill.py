#!/usr/bin/env python3
# ============================================================================
# notes_fill.py
# Fill and no-fill shapes of a merged GDS
# ============================================================================

import argparse
import hashlib
import re
import sys


def fill_layers(path):
    """Layers of the kit's layer properties whose purpose is filler or nofill."""
    text = open(path).read()
    layers = []
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        if not re.fullmatch(r"\w+\.(filler|nofill)", name):
            continue
        numbers = re.fullmatch(r"(\d+)/(\d+)(?:@\d+)?", source.strip())
        if not numbers:
            sys.exit(f"notes_fill: {path}: layer {name} has the source '{source}', which is not read")
        layers.append((name, int(numbers.group(1)), int(numbers.group(2))))
    if not layers:
        sys.exit(f"notes_fill: {path}: no filler or nofill layers")
    return layers


def main():
    parser = argparse.ArgumentParser(description="Fill and no-fill shapes of a merged GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    import klayout.db as db

    layers = fill_layers(arguments.layers)
    digest = hashlib.sha256()
    with open(arguments.gds, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.top)
    if cell is None:
        sys.exit(f"notes_fill: {arguments.gds}: no cell {arguments.top}")

    # Own shapes are those of the top cell, all shapes those of the whole
    # hierarchy with every instance counted.
    lines = ["# shapes by layer, in the top cell and over the hierarchy",
             f"source sha256 {digest.hexdigest()}",
             f"cell {arguments.top}"]
    for name, number, datatype in layers:
        index = layout.find_layer(number, datatype)
        own = every = 0
        if index is not None:
            own = cell.shapes(index).size()
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                every += 1
                shapes.next()
        lines.append(f"layer {name} {number} {datatype} {own} {every}")

    # Every shape of every cell once, so that an empty file cannot pass for
    # one without fill
    shapes = sum(each.shapes(index).size() for each in layout.each_cell() for index in layout.layer_indexes())
    lines.append(f"shapes {shapes}")
    lines.append(f"end {len(layers)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
