"""Writes the strict antenna check's two cases, from the kit's cell layouts (KLayout batch).

klayout -b -r tests/cases/antenna_cases.py -rd cell_gds=KIT_CELL_GDS -rd out=DIR

Each has an sg13g2_inv_1 whose input joins, through Metal2, a Metal3 wire of 0.2 um. In
antenna_bad.gds the wire is 500 um long (100 um2 against 0.2418 um2 of gate, a cumulative ratio
of about 415) and nothing else is on the net. antenna_stands.gds has 252 um of wire, a ratio of
about 210: over the kit's 200, at or below the 220 that stands. In antenna_good.gds the 500 um
wire has an sg13g2_antennanp beside the gate, joined on Metal2 below the wire, so the strict check
counts the wire as protected. Nothing in the output is committed.
"""
import os
import klayout.db as db

kit = db.Layout()
kit.read(cell_gds)  # noqa: F821 (set by -rd)
layers = {name: (number, 0) for name, number in
          (("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30))}

for name, length, with_diode in (("antenna_bad", 500.0, False), ("antenna_stands", 252.0, False),
                                 ("antenna_good", 500.0, True)):
    ly = db.Layout()
    ly.dbu = kit.dbu
    top = ly.create_cell("bolus_chip")

    def place(cell_name, x):
        source = kit.cell(cell_name)
        if source is None:
            raise SystemExit(f"ERROR no {cell_name} in {cell_gds}")  # noqa: F821
        target = ly.create_cell(cell_name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0)))

    def box(layer, x1, y1, x2, y2):
        top.shapes(ly.layer(*layers[layer])).insert(db.DBox(x1, y1, x2, y2))

    place("sg13g2_inv_1", 0.0)
    box("Via1", 0.37, 1.59, 0.56, 1.78)          # on pin A's Metal1 (0.31 1.52 0.625 1.85)
    box("Metal2", 0.20, 1.45, 0.80, 2.00)
    box("Via2", 0.39, 1.62, 0.58, 1.81)
    box("Metal3", 0.20, 1.45, 0.20 + length, 1.65)
    if with_diode:
        place("sg13g2_antennanp", 3.0)
        box("Via1", 3.41, 1.60, 3.60, 1.79)      # on the diode's pin A (0.38 1.13 0.63 2.68)
        box("Metal2", 0.20, 1.45, 3.80, 2.00)
    ly.write(os.path.join(out, name + ".gds"))  # noqa: F821
    print(f"wrote {name}.gds")
