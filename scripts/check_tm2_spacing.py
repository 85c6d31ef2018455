# TopMetal2 spacing of wide lines (openroad -python scripts/check_tm2_spacing.py [DATABASE])
# Lines wider than 5 um must keep 5 um to any other line that runs beside
# them for more than 50 um (the kit's TM2.bR). Straps, rings and routed
# wires on TopMetal2 are measured, rectangle by rectangle, against each
# other and against cell pins. Pairs inside or between the kit's own cells
# are left to its deck, and LEF obstructions are not metal.
import os
import sys

import odb

WIDE = 5.0
SPACE = 5.0
RUN = 50.0

path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "final.odb")
if not os.path.exists(path):
    sys.exit(f"FAIL tm2_spacing: {path} missing")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
layer = db.getTech().findLayer("TopMetal2")
if layer is None:
    sys.exit("FAIL tm2_spacing: no TopMetal2 layer")

# Rectangles on TopMetal2, in um, each with its net
shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() == layer and not box.isVia():
                shapes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, net.getName(),
                               True))
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireShapeItr()
        decoder.begin(wire)
        shape = odb.dbShape()
        while decoder.next(shape):
            if not shape.isVia() and shape.getTechLayer() == layer:
                shapes.append((shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu,
                               net.getName(), True))
top_masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in top_masters:
        boxes = [(box, mterm.getName()) for mterm in master.getMTerms() for mpin in mterm.getMPins()
                 for box in mpin.getGeometry() if box.getTechLayer() == layer]
        top_masters[master.getName()] = boxes
    transform = inst.getTransform()
    for box, pin in top_masters[master.getName()]:
        iterm = inst.findITerm(pin)
        name = iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else inst.getName()
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for point in corners:
            transform.apply(point)
        xs = sorted(point.x() / dbu for point in corners)
        ys = sorted(point.y() / dbu for point in corners)
        shapes.append((xs[0], ys[0], xs[1], ys[1], name, False))
if not shapes:
    sys.exit(f"FAIL tm2_spacing: no TopMetal2 shapes in {path}")

# Pairs of rectangles side by side. Touching rectangles belong to one
# polygon and are skipped; corner to corner is not a parallel run.
shapes.sort()
violations = []
for i, a in enumerate(shapes):
    wide_a = min(a[2] - a[0], a[3] - a[1]) > WIDE
    for b in shapes[i + 1:]:
        if b[0] >= a[2] + SPACE:
            break
        if not (a[5] or b[5]) or not (wide_a or min(b[2] - b[0], b[3] - b[1]) > WIDE):
            continue
        gap_x = max(b[0] - a[2], a[0] - b[2])
        gap_y = max(b[1] - a[3], a[1] - b[3])
        if gap_x > 0 and gap_y < 0:
            gap, run = gap_x, min(a[3], b[3]) - max(a[1], b[1])
        elif gap_y > 0 and gap_x < 0:
            gap, run = gap_y, min(a[2], b[2]) - max(a[0], b[0])
        else:
            continue
        if gap < SPACE - 1e-6 and run > RUN:
            violations.append((gap, run, a, b))

print(f"tm2_spacing: {len(shapes)} TopMetal2 rectangles, {len(violations)} violations")
for gap, run, a, b in violations[:50]:
    print(f"  space {gap:.2f} um over {run:.1f} um: {a[4]} ({a[0]:.2f} {a[1]:.2f} {a[2]:.2f} {a[3]:.2f}) "
          f"and {b[4]} ({b[0]:.2f} {b[1]:.2f} {b[2]:.2f} {b[3]:.2f})")
if violations:
    sys.exit("FAIL tm2_spacing")
print("PASS tm2_spacing")
