#!/usr/bin/env python3
"""Small layouts for the strict antenna check"""
import os
import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


# Each holds an NMOS gate of 0.13 x 0.5 um with 100 um of wire on it (308 times its area): bare
# has no diode, late a diode that only a Metal3 bridge joins, and early a diode joined on Metal1.
def layout(name, plate_layer, diode):
    ly = kdb.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("dvdec")
    index = {key: ly.layer(*value) for key, value in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        top.shapes(index[layer]).insert(kdb.DBox(x0, y0, x1, y1))

    # The transistor, with its poly led out to a contacted pad
    box("Activ", 0.0, 0.0, 1.0, 0.5)
    box("GatPoly", 0.435, -0.3, 0.565, 1.2)
    box("GatPoly", 0.3, 1.2, 0.7, 1.6)
    box("Cont", 0.42, 1.32, 0.58, 1.48)
    box("Metal1", 0.25, 1.15, 0.75, 1.65)
    # The plate on the gate: Metal1 up to the plate's layer, then 100 um of wire
    box("Via1", 0.405, 1.305, 0.595, 1.495)
    box("Metal2", 0.25, 1.15, 0.75, 1.65)
    if plate_layer == "Metal3":
        box("Via2", 0.405, 1.305, 0.595, 1.495)
        box("Metal3", 0.25, 1.15, 0.75, 1.65)
    box(plate_layer, 0.75, 1.3, 100.75, 1.5)
    if diode == "early":
        # A diode of 1 x 1 um, joined by Metal1
        box("Activ", 5.0, 3.0, 6.0, 4.0)
        box("Cont", 5.42, 3.42, 5.58, 3.58)
        box("Metal1", 5.3, 3.3, 5.7, 3.7)
        box("Metal1", 0.25, 1.65, 5.7, 2.05)
        box("Metal1", 5.3, 2.05, 5.7, 3.3)
    elif diode == "late":
        # A diode of 1 x 1 um with its own stack up to Metal2, bridged to the plate on Metal3
        box("Activ", 5.0, 3.0, 6.0, 4.0)
        box("Cont", 5.42, 3.42, 5.58, 3.58)
        box("Metal1", 5.3, 3.3, 5.7, 3.7)
        box("Via1", 5.405, 3.405, 5.595, 3.595)
        box("Metal2", 5.3, 3.3, 5.7, 3.7)
        box("Via2", 5.405, 3.405, 5.595, 3.595)
        box("Metal3", 5.3, 1.3, 5.7, 3.7)
        box("Via2", 5.405, 1.305, 5.595, 1.495)
    ly.write(name)


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_gds.py OUTDIR")
        sys.exit(2)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    layout(os.path.join(out, "bare.gds"), "Metal3", None)
    layout(os.path.join(out, "late.gds"), "Metal2", "late")
    layout(os.path.join(out, "early.gds"), "Metal3", "early")


if __name__ == "__main__":
    main()
