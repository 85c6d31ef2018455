# TopMetal2 spacing of wide lines on the GDS (klayout -b -r scripts/check_tm2_spacing.py [-rd gds=FILE])
# Lines wider than 5 um keep 5 um to any TopMetal2 that runs beside them
# for more than 50 um (the kit's TM2.bR), straps, rings, pads and routing
# alike. The kit's deck checks this rule only among its recommended rules,
# so it is measured here the way the deck derives it, on the whole layout.
import os
import sys

import pya

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def fail(text):
    print(f"FAIL tm2_spacing: {text}")
    sys.exit(1)


path = globals().get("gds") or os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "final.gds")
if not os.path.isfile(path) or os.path.getsize(path) == 0:
    fail(f"{path} missing")
layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"{path} cannot be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu


def region(numbers):
    index = layout.find_layer(*numbers)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


# Wide lines are what survives shrinking by half the width limit and growing
# back. The check runs unshielded, because every wide line also lies in the
# metal layer and its coincident edges would shield the pairs otherwise.
metal = region(TOPMETAL2)
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 in {path}")
half = int(round(WIDE / 2 / dbu))
wide = (metal - region(INDUCTOR)).sized(-half).sized(half)
found = metal.separation_check(wide, int(round(SPACE / dbu)), False, pya.Region.Projection, None,
                               int(round(RUN / dbu)) + 1, None, False)


def ends(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


# Each place comes twice, once from either line
places = {}
for pair in found.each():
    places.setdefault(tuple(sorted([ends(pair.first), ends(pair.second)])), pair)
pairs = list(places.values())

print(f"tm2_spacing: {top.name} in {path}, {metal.count()} TopMetal2 polygons, {wide.count()} wide, {len(pairs)} violations")
for pair in pairs[:50]:
    first, second = pair.first, pair.second
    print(f"  space {pair.distance() * dbu:.2f} um between ({first.p1.x * dbu:.2f} {first.p1.y * dbu:.2f})-"
          f"({first.p2.x * dbu:.2f} {first.p2.y * dbu:.2f}) and ({second.p1.x * dbu:.2f} {second.p1.y * dbu:.2f})-"
          f"({second.p2.x * dbu:.2f} {second.p2.y * dbu:.2f})")
if pairs:
    fail(f"{len(pairs)} places closer than {SPACE:g} um")
print("PASS tm2_spacing")
