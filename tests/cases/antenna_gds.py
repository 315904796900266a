# Writes the test layouts of scripts/check_antenna_gds.py: run with `klayout -b -r antenna_gds.py -rd case=NAME -rd out=FILE`.
# It is a file, not a case folder, because every folder here is a bench case.
# One gate of 0.2 um2 drives a Metal2 wire of 50 um2 (ratio 250, over the kit's Ant.b of 200).
#   unprotected:  no diffusion on the net.
#   driver_above: a diffusion of 2 um2 joined only through Metal3; the kit's deck passes it, since the net has a
#                 diode, but the wire is on the gate alone while Metal2 is made.
#   diode_low:    the same diffusion joined by the Metal2 wire itself, which protects the gate from Metal2 on.
import pya

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
          "Via2": (29, 0), "Metal3": (30, 0)}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")


def box(name, x1, y1, x2, y2):
    top.shapes(layout.layer(*LAYERS[name])).insert(pya.DBox(x1, y1, x2, y2))


def stack(x, y):
    # A contact, Metal1 and Via1 at (x, y).
    box("Cont", x, y, x + 0.16, y + 0.16)
    box("Metal1", x - 0.1, y - 0.1, x + 0.26, y + 0.26)
    box("Via1", x - 0.015, y - 0.015, x + 0.175, y + 0.175)


# Gate: poly across the active area, a contact on the poly beyond it, then Metal1, Via1 and the Metal2 wire.
box("Activ", 0.0, 0.0, 2.0, 1.0)
box("GatPoly", 0.9, -0.5, 1.1, 3.0)
box("GatPoly", 0.8, 2.5, 1.2, 2.9)
stack(0.92, 2.62)
box("Metal2", 0.8, 2.5, 100.8, 3.0)

if case == "driver_above":
    box("Activ", 110.0, 2.0, 112.0, 3.0)
    stack(110.92, 2.42)
    box("Metal2", 110.8, 2.3, 111.3, 2.8)
    box("Via2", 110.95, 2.45, 111.14, 2.64)
    box("Via2", 100.4, 2.65, 100.59, 2.84)
    box("Metal3", 100.3, 2.3, 111.4, 2.9)
elif case == "diode_low":
    box("Activ", 110.0, 2.0, 112.0, 3.0)
    stack(110.92, 2.42)
    box("Metal2", 100.0, 2.3, 111.3, 2.8)
elif case != "unprotected":
    raise RuntimeError(f"unknown case {case}")

layout.write(out)
