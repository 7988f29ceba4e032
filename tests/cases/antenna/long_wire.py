# Usage: python3 long_wire.py CELL_GDS FOLDER
# Writes bare.gds, diode_metal1.gds and diode_metal2.gds, each with a top cell named antenna_CASE.
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
NAME_PROPERTY = 1

# An inverter's input has 0.24 um2 of gate. A Metal1 wire of 0.3 by 250 um gives it a ratio of about 310.
WIRE_LENGTH = 250.0
WIRE_BOTTOM = 1.535
WIRE_TOP = 1.835
DIODE_X = -20.0


def place(layout, top, cell_name, name, x, y):
    cell = layout.cell(cell_name)
    instance = top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
    instance.set_property(NAME_PROPERTY, name)


def draw(layout, top, layer, left, bottom, right, upper):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, upper))


def build(cell_gds, case, output):
    layout = db.Layout()
    layout.read(cell_gds)
    top = layout.create_cell("antenna_" + case)

    # INVERTER WITH LONG INPUT WIRE
    place(layout, top, "sg13g2_inv_1", "inverter", 0.0, 0.0)
    draw(layout, top, METAL1, -WIRE_LENGTH, WIRE_BOTTOM, 0.5, WIRE_TOP)

    # DIODE ON METAL1
    if case == "diode_metal1":
        place(layout, top, "sg13g2_antennanp", "diode", DIODE_X, 0.0)

    # DIODE JOINED THROUGH METAL2
    # The diode sits one row up, clear of the wire, and a Metal2 strap joins its pin to the wire.
    if case == "diode_metal2":
        place(layout, top, "sg13g2_antennanp", "diode", DIODE_X, 3.78 * 2)
        pin_x = DIODE_X + 0.505
        via_y = 3.78 * 2 + 2.38
        wire_y = (WIRE_BOTTOM + WIRE_TOP) / 2
        draw(layout, top, VIA1, pin_x - 0.095, via_y - 0.095, pin_x + 0.095, via_y + 0.095)
        draw(layout, top, VIA1, pin_x - 0.095, wire_y - 0.095, pin_x + 0.095, wire_y + 0.095)
        draw(layout, top, METAL2, pin_x - 0.15, wire_y - 0.15, pin_x + 0.15, via_y + 0.15)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(output, options)


def main():
    cell_gds, folder = sys.argv[1], sys.argv[2]
    for case in ["bare", "diode_metal1", "diode_metal2"]:
        build(cell_gds, case, f"{folder}/{case}.gds")


if __name__ == "__main__":
    main()
