"""Writes the bad input of the strict antenna check: one gate whose Metal4 wire joins its driver only
through Metal5.

The gate (GatPoly 0.13 um across Activ 0.5 um wide, 0.065 um2) reaches a Metal4 plate of 1 x 30 um through a
stack of Cont and Via1 to Via3. The plate climbs to Metal5, runs 10 um and comes down a second stack to an
Activ region of 1 x 1 um, the driver's diffusion. With every layer joined the net has a diffusion, so the
kit's own antenna deck counts it as protected; counted from the metal that joins it, the diffusion is not
there until Metal5, and the Metal4 ratio is about 460 against the limit of 200.

Usage: python antenna_bad_gds.py OUT.gds   (the Python that has the klayout module)
"""
import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
          "Via4": (66, 0), "Metal5": (67, 0)}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4"]
VIAS = ["Via1", "Via2", "Via3"]


def main(path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(kdb.DBox(x0, y0, x1, y1))

    def stack(x, y, lowest_via, top_metal):
        """A via stack at (x, y) from Metal1 up to top_metal, with landing pads of 0.5 x 0.5 um."""
        for metal in METALS[:METALS.index(top_metal) + 1]:
            box(metal, x - 0.25, y - 0.25, x + 0.25, y + 0.25)
        for via in VIAS[:METALS.index(top_metal)]:
            box(via, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(lowest_via, x - 0.08, y - 0.08, x + 0.08, y + 0.08)

    # The gate: Activ 0.5 um wide, GatPoly 0.13 um long across it, running out onto the field to a contact.
    box("Activ", 0.0, 0.0, 0.8, 0.5)
    box("GatPoly", 0.335, -0.2, 0.465, 1.2)
    box("GatPoly", 0.2, 1.2, 0.6, 1.6)
    stack(0.4, 1.4, "Cont", "Metal4")
    # The Metal4 plate, 1 x 30 um, then up to Metal5 at its far end.
    box("Metal4", 0.0, 1.4, 30.0, 2.4)
    box("Via4", 29.5, 1.8, 29.7, 2.0)
    box("Metal5", 29.3, 1.6, 40.0, 2.2)
    box("Via4", 39.6, 1.8, 39.8, 2.0)
    # Down again to the driver's diffusion, 1 x 1 um, at the far end of the Metal5 wire.
    box("Metal4", 39.4, 1.6, 40.0, 2.2)
    stack(39.7, 1.9, "Cont", "Metal4")
    box("Activ", 39.2, 1.4, 40.2, 2.4)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
