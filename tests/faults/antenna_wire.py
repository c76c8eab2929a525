# Layouts for the strict antenna check (generated; run by make antenna-faults)
#
# One transistor gate of 0.13 um2 carries a Metal2 wire of 200 x 0.2 um, a cumulative ratio of
# about 310 over the limit of 200. The cases differ only in the protection diode, an Activ area of
# 1 um2 beside the gate:
#   bare     no diode: the check must fail
#   high     the diode joined to the net only by Metal3: the check must fail, since the diode is
#            not there while Metal2 is etched
#   guarded  the diode joined on Metal1 beside the gate: the check must pass
# Layer numbers are the kit's (sg13g2.lyp): Activ 1, GatPoly 5, Cont 6, Metal1 8, Metal2 10,
# Via1 19, Metal3 30, Via2 29.

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def write(case, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_" + case)

    def box(name, x1, y1, x2, y2):
        top.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))

    # The gate and its poly landing
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.935, -0.5, 1.065, 1.6)
    box("GatPoly", 0.7, 1.6, 1.3, 2.2)
    box("Cont", 0.92, 1.82, 1.08, 1.98)
    box("Metal1", 0.8, 1.7, 1.2, 2.1)
    # The long wire
    box("Via1", 0.905, 1.805, 1.095, 1.995)
    box("Metal2", 0.8, 1.7, 200.8, 1.9)
    if case == "bare":
        pass
    elif case in ("high", "guarded"):
        # The diode, 5 um east of the gate
        box("Activ", 5.0, 3.0, 6.0, 4.0)
        box("Cont", 5.42, 3.42, 5.58, 3.58)
        box("Metal1", 5.3, 3.3, 5.7, 3.7)
        if case == "guarded":
            box("Metal1", 0.8, 1.7, 5.7, 2.1)
            box("Metal1", 5.3, 1.7, 5.7, 3.7)
        else:
            # Up from the diode to Metal3 and across to the wire's far end, down to Metal2 there
            box("Via1", 5.405, 3.405, 5.595, 3.595)
            box("Metal2", 5.3, 3.3, 5.7, 3.7)
            box("Via2", 5.405, 3.405, 5.595, 3.595)
            box("Metal3", 5.3, 3.3, 200.8, 3.7)
            box("Metal3", 200.3, 1.7, 200.8, 3.7)
            box("Via2", 200.455, 1.705, 200.645, 1.895)
    else:
        raise SystemExit(f"antenna_wire: no case {case}")
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: antenna_wire.py bare|high|guarded OUT.gds")
    write(sys.argv[1], sys.argv[2])
