#!/usr/bin/env python3
# ============================================================================
# long_input_wire.py : inverter whose input carries a long Metal1 wire
# ============================================================================
"""Writes a GDS with one sg13g2_inv_1 and a 400 um Metal1 wire on its input
pin, an antenna ratio of about 500 with no diode, which the strict antenna
check must fail."""

import argparse
import os

import klayout.db as db

METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    arguments = parser.parse_args()

    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_bad")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

    # The input pin lies at x 0.31 to 0.625, y 1.52 to 1.85 in the cell, and the
    # wire leaves it to the left, clear of the output.
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(db.DBox(-400.0, 1.52, 0.625, 1.82))

    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in (top.cell_index(), inverter.cell_index()):
            layout.delete_cell(index)
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
