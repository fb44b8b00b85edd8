# Writes the small layouts on which the GDS antenna check (scripts/antenna_gds.sh) is tried.
# Generated at run time into the folder given as -rd out=DIR; nothing here is committed as GDS.
# Each has one gate of 0.2 um2 (GatPoly 0.2 um over Activ 1 um), its poly joined by a contact to
# a Metal1 wire of 0.4 x 250.2 um (100 um2, a ratio of 500 against the limit of 200):
#   unprotected  no diode: must fail
#   protected    an N+ diffusion of 4 um2 joined to the wire on Metal1: must pass
#   diode_above  the same diffusion joined only through Metal2: must fail, since a diode counts
#                only from the metal that joins it
# Layers of the kit's antenna deck: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0,
# Via1 19/0.
import os
import pya

out = out  # noqa: F821 (given by klayout -rd)
os.makedirs(out, exist_ok=True)
ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))


def case(name):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # the gate: poly across the active, with a pad on the field for the contact
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.1, 1.5)
    box(top, layout, GATPOLY, 0.8, 1.5, 1.2, 1.9)
    box(top, layout, CONT, 0.92, 1.62, 1.08, 1.78)
    # the wire
    box(top, layout, METAL1, 0.8, 1.5, 251.0, 1.9)
    if name == "protected":
        box(top, layout, ACTIV, 252.0, 0.0, 254.0, 2.0)
        box(top, layout, CONT, 252.92, 0.92, 253.08, 1.08)
        box(top, layout, METAL1, 250.8, 0.8, 253.2, 1.9)
    elif name == "diode_above":
        box(top, layout, ACTIV, 262.0, 0.0, 264.0, 2.0)
        box(top, layout, CONT, 262.92, 0.92, 263.08, 1.08)
        box(top, layout, METAL1, 262.8, 0.8, 263.2, 1.2)
        box(top, layout, VIA1, 262.905, 0.905, 263.095, 1.095)
        box(top, layout, VIA1, 250.805, 1.605, 250.995, 1.795)
        box(top, layout, METAL2, 250.7, 0.8, 263.3, 1.9)
    layout.write(os.path.join(out, name + ".gds"))


for name in ("unprotected", "protected", "diode_above"):
    case(name)
