"""Small test layouts for the strict antenna check (scripts/antenna_strict.py).

Each layout is one sg13g2_buf_1 whose input gate is joined through a via stack to a Metal4 wire. Written to the
output folder as <name>.gds with top cell <name>, they are:
  long_wire     a 1,000 um Metal4 wire and no diode: Metal4 ratio near 1,100, over the limit of 200
  short_wire    a 50 um Metal4 wire and no diode: Metal4 ratio near 55, within it
  low_diode     the long wire, with an sg13g2_antennanp joined to the gate on Metal2: protected from Metal2 up
  high_diode    the long wire, with the diode joined to it only through Metal5: at Metal4 the diode is not yet
                joined, so the Metal4 ratio is the long wire's
The expected verdicts are in EXPECTED; the check's test (make antenna-strict-test) runs each through the check.
Run with the Python that has the klayout module: $PYTHON_EXE scripts/antenna_test_layouts.py OUT_DIR
"""
import os
import sys

import klayout.db as kdb

EXPECTED = {"long_wire": "fail", "short_wire": "pass", "low_diode": "pass", "high_diode": "fail"}

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0)}


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Vias and pads from Metal1 up to layer 'top' at (x, y), each cut 0.19 um and each pad 0.4 um."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
    for layer in order[:order.index(top) + 1]:
        half = 0.095 if layer.startswith("Via") else 0.2
        box(cell, layout, layer, x - half, y - half, x + half, y + half)


def build(name, wire_length, diode, out_dir):
    layout = kdb.Layout()
    layout.dbu = 0.001
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    top = layout.create_cell(name)
    buf = layout.cell("sg13g2_buf_1")
    top.insert(kdb.DCellInstArray(buf.cell_index(), kdb.DTrans(0, 0)))
    # The buffer's input pin A (Metal1 0.285 to 0.68 by 1.93 to 2.26) up to Metal4, then the wire north on Metal4.
    pin_x, pin_y = 0.48, 2.095
    stack(top, layout, pin_x, pin_y, "Metal4")
    box(top, layout, "Metal4", pin_x - 0.1, pin_y, pin_x + 0.1, pin_y + wire_length)
    if diode:
        cell = layout.cell("sg13g2_antennanp")
        diode_x = 20.0
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(diode_x, 0))))
        # The diode's pin A (Metal1 0.38 to 0.98 by 2.08 to 2.68).
        dx, dy = diode_x + 0.68, 2.38
        if diode == "low":
            stack(top, layout, dx, dy, "Metal2")
            stack(top, layout, pin_x, pin_y, "Metal2")
            box(top, layout, "Metal2", pin_x, dy - 0.1, dx, dy + 0.1)
            box(top, layout, "Metal2", pin_x - 0.1, pin_y, pin_x + 0.1, dy + 0.1)
        else:
            stack(top, layout, dx, dy, "Metal5")
            wire_y = pin_y + wire_length / 2
            stack(top, layout, pin_x, wire_y, "Metal5")
            box(top, layout, "Metal5", pin_x, wire_y - 0.1, dx, wire_y + 0.1)
            box(top, layout, "Metal5", dx - 0.1, dy, dx + 0.1, wire_y + 0.1)
    layout.write(os.path.join(out_dir, name + ".gds"))


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    build("long_wire", 1000.0, None, out_dir)
    build("short_wire", 50.0, None, out_dir)
    build("low_diode", 1000.0, "low", out_dir)
    build("high_diode", 1000.0, "high", out_dir)
    for name, verdict in EXPECTED.items():
        print(f"{name} {verdict}")


if __name__ == "__main__":
    main()
