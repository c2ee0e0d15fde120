# Layouts for the strict antenna check's failing and passing runs
#
# Run with klayout -b -r tests/cases/antenna_cases.py -rd out=DIR. Each file
# holds one top cell, ANT, with one transistor gate (0.2 x 0.5 um of GatPoly
# over Activ, 0.1 um2) whose poly is contacted to Metal1:
#   bad_metal1.gds    a 30 x 1 um Metal1 plate on the gate (ratio 300), no diode
#   bad_high_join.gds the same plate, and a diode whose Metal1 joins the plate
#                     only through Via1 and Metal2, so that it protects the
#                     gate from Metal2 on but not while Metal1 is etched
#   good.gds          the same plate with the diode contacted to it on Metal1
#   stands.gds        a 21 x 1 um plate (ratio 210), no diode: over the
#                     technology's 200 but within the 220 that may stand
# The kit's own deck passes bad_high_join, since it counts a diode that any
# layer joins; the strict copy must fail it.

import os

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

out = globals().get("out") or os.environ.get("ANTENNA_CASES_OUT")
if not out:
    raise SystemExit("antenna_cases: give -rd out=DIR")
os.makedirs(out, exist_ok=True)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def make(name, diode, plate=30.0):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ANT")
    # Transistor: Activ 2 x 0.5 um, GatPoly 0.2 um wide across it
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.1, 1.5)
    # Poly landing pad with one contact, 0.6 um beyond the Activ
    box(top, layout, GATPOLY, 0.8, 1.1, 1.2, 1.5)
    box(top, layout, CONT, 0.92, 1.22, 1.08, 1.38)
    # Metal1 plate on the contact
    box(top, layout, METAL1, 0.5, 1.0, 0.5 + plate, 2.0)
    if diode:
        # Diode: 1.2 x 1.2 um of Activ outside any gate, one contact
        box(top, layout, ACTIV, 40.0, 0.0, 41.2, 1.2)
        box(top, layout, CONT, 40.52, 0.52, 40.68, 0.68)
        if diode == "metal1":
            box(top, layout, METAL1, 30.0, 0.4, 41.0, 1.4)
        else:
            # Own Metal1 on the diode, joined to the plate by Metal2 only
            box(top, layout, METAL1, 40.2, 0.2, 41.0, 1.0)
            box(top, layout, VIA1, 40.5, 0.5, 40.7, 0.7)
            box(top, layout, VIA1, 29.5, 1.4, 29.7, 1.6)
            box(top, layout, METAL2, 29.4, 0.4, 40.8, 1.7)
    layout.write(os.path.join(out, name))
    print(f"antenna_cases: wrote {os.path.join(out, name)}")


make("bad_metal1.gds", None)
make("bad_high_join.gds", "metal2")
make("good.gds", "metal1")
make("stands.gds", None, plate=21.0)
