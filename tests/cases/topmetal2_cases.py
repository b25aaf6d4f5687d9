"""Writes the TopMetal2 deck's two cases (KLayout batch).

klayout -b -r tests/cases/topmetal2_cases.py -rd out=DIR

Each has two 8.0 um TopMetal2 lines of 2000 um side by side, as a core ring's VDD and VSS lines,
and two 4.0 um straps 2.0 um apart, which neither is wide. In topmetal2_bad.gds the wide lines
stand 3.0 um apart; in topmetal2_good.gds 5.0 um. Nothing in the output is committed.
"""
import os
import klayout.db as db

for name, gap in (("topmetal2_bad", 3.0), ("topmetal2_good", 5.0)):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("bolus_chip")
    topmetal2 = ly.layer(134, 0)
    for box in ((0, 0, 2000, 8), (0, 8 + gap, 2000, 16 + gap), (0, 40, 2000, 44), (0, 46, 2000, 50)):
        top.shapes(topmetal2).insert(db.DBox(*box))
    ly.write(os.path.join(out, name + ".gds"))  # noqa: F821 (set by -rd)
    print(f"wrote {name}.gds")
