#!/usr/bin/env python3
# ============================================================================
# antenna_cases.py
# Small layouts for the strict antenna check
# ============================================================================
#
# Each case is an inverter whose input carries a 20 x 20 um Metal2 plate,
# about 450 times its gate area:
#
#   bare       no diode
#   late       a diode that joins the net only through Metal3, after the
#              plate is drawn; the kit's deck counts it as protection
#   early      a diode on the plate itself, on Metal2
#   empty      the plate alone, without cells
#
# The strict check must find markers in bare and late, pass early, and
# stop on empty, which holds no gate to check.
#
# usage: antenna_cases.py OUTDIR
# ============================================================================

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Metal1 pins of the cells, in nm from the cell origin
INVERTER_INPUT = db.Box(310, 1520, 625, 1850)
DIODE_PIN = db.Box(380, 570, 1050, 2410)
DIODE_X = 30000


def cut(cell, layout, layer, x, y):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.Box(x - 95, y - 95, x + 95, y + 95))


def rect(cell, layout, layer, box):
    cell.shapes(layout.layer(*layer)).insert(box)


def build(case, library, outdir):
    layout = db.Layout()
    layout.dbu = 0.001
    source = db.Layout()
    source.read(library)
    top = layout.create_cell(f"antenna_{case}")

    for name, x in (("sg13g2_inv_1", 0), ("sg13g2_antennanp", DIODE_X)):
        if case == "empty" or (case == "bare" and name == "sg13g2_antennanp"):
            continue
        master = source.cell(name)
        if master is None:
            sys.exit(f"antenna_cases: no cell {name} in {library}")
        target = layout.create_cell(name)
        target.copy_tree(master)
        top.insert(db.CellInstArray(target.cell_index(), db.Trans(x, 0)))

    # inverter input up to the plate
    pin_x = INVERTER_INPUT.center().x
    pin_y = INVERTER_INPUT.center().y
    cut(top, layout, VIA1, pin_x, pin_y)
    rect(top, layout, METAL2, db.Box(pin_x - 150, pin_y - 150, pin_x + 150, 6000))
    plate = db.Box(-10000, 6000, 10000, 26000)
    rect(top, layout, METAL2, plate)

    diode_x = DIODE_X + DIODE_PIN.center().x
    diode_y = DIODE_PIN.center().y
    if case == "early":
        rect(top, layout, METAL2, db.Box(9000, 24000, diode_x + 150, 24300))
        rect(top, layout, METAL2, db.Box(diode_x - 150, diode_y - 150, diode_x + 150, 24300))
        cut(top, layout, VIA1, diode_x, diode_y)
    elif case == "late":
        # plate to Metal3, across, and down to a Metal2 island on the diode
        cut(top, layout, VIA2, 9500, 25500)
        rect(top, layout, METAL3, db.Box(9300, 25300, diode_x + 150, 25700))
        rect(top, layout, METAL3, db.Box(diode_x - 150, 5000, diode_x + 150, 25700))
        cut(top, layout, VIA2, diode_x, 5200)
        rect(top, layout, METAL2, db.Box(diode_x - 150, diode_y - 150, diode_x + 150, 5400))
        cut(top, layout, VIA1, diode_x, diode_y)

    path = os.path.join(outdir, f"antenna_{case}.gds")
    layout.write(path)
    print(f"antenna_cases: wrote {path}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py OUTDIR")
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    library = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/"
                           "sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    if not os.path.exists(library):
        sys.exit(f"antenna_cases: no cell library {library}")
    for case in ("bare", "late", "early", "empty"):
        build(case, library, outdir)


if __name__ == "__main__":
    main()
