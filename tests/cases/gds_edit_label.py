#!/usr/bin/env python3
# ============================================================================
# gds_edit_label.py
# A GDS with one pin label moved or renamed
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cell", required=True)
parser.add_argument("--label", required=True)
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--shift-um", type=float)
change.add_argument("--rename")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
cell = layout.cell(arguments.cell)
edited = 0
for index in layout.layer_indexes():
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        if shape.text_string != arguments.label:
            continue
        if arguments.rename:
            shape.text_string = arguments.rename
        else:
            shape.text_pos = shape.text_pos + db.Vector(0, int(round(-arguments.shift_um / layout.dbu)))
        edited += 1
if not edited:
    sys.exit(f"no label {arguments.label} in {arguments.cell}")
layout.write(arguments.target)
