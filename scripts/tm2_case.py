# TopMetal2 pairs for the spacing check's own failure (klayout -b -r scripts/tm2_case.py -rd out=FILE)
# Three pairs of 6 um lines: 4 um apart over 100 um (the one violation),
# 5 um apart over 100 um, and 4 um apart over only 40 um.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(metal).insert(pya.DBox(x, y, x + width, y + length))


for x, gap, length in ((0.0, 4.0, 100.0), (100.0, 5.0, 100.0), (200.0, 4.0, 40.0)):
    line(x, 0.0, 6.0, length)
    line(x + 6.0 + gap, 0.0, 6.0, length)

layout.write(out)
