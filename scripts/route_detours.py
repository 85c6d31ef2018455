"""Nets that the router takes the long way round, from a database's
global-route guides or its detailed-route wires.

    DB=build/X/route_global.odb MODE=guides openroad -no_init -python -exit scripts/route_detours.py
    DB=build/X/route.odb MODE=wires openroad -no_init -python -exit scripts/route_detours.py

A net counts as detoured when its route is over twice the half perimeter
of its pins plus 100 um, and over 300 um. A guide box counts its long side
less one gcell (7.2 um). Prints the totals, the worst nets, and the excess
by the 250 um tile of each detoured net's pin box centre. Stops with an
error on a database without guides or wires, as no figure can then be given.
"""
import collections
import os
import sys

from openroad import Design, Tech

db_file = os.environ.get("DB")
mode = os.environ.get("MODE", "guides")
if not db_file or not os.path.exists(db_file) or mode not in ("guides", "wires"):
    sys.exit(f"route_detours: DB '{db_file}' missing or MODE '{mode}' not guides or wires")
tech = Tech()
design = Design(tech)
design.readDb(db_file)
block = design.getBlock()
gcell = 7200

rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if mode == "guides":
        boxes = net.getGuides()
        if not boxes:
            continue
        length = sum(max(g.getBox().dx(), g.getBox().dy()) - gcell for g in boxes
                     if max(g.getBox().dx(), g.getBox().dy()) > gcell) / 1000
    else:
        wire = net.getWire()
        if not wire:
            continue
        length = wire.getLength() / 1000
    xs, ys = [], []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2000)
        ys.append((box.yMin() + box.yMax()) / 2000)
    if len(xs) < 2:
        continue
    hpwl = max(xs) - min(xs) + max(ys) - min(ys)
    rows.append((length, hpwl, net.getName(), (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
if not rows:
    sys.exit(f"route_detours: no net of {db_file} has {mode}")

detoured = [r for r in rows if r[0] > 2 * r[1] + 100 and r[0] > 300]
print(f"{db_file}, {mode}: {len(rows)} nets, {sum(r[0] for r in rows):.0f} um routed, "
      f"{sum(r[1] for r in rows):.0f} um half perimeter")
print(f"detoured: {len(detoured)} nets, {sum(r[0] - r[1] for r in detoured):.0f} um over their half perimeter")
for length, hpwl, name, _, _ in sorted(detoured, key=lambda r: r[1] - r[0])[:10]:
    print(f"  {length:8.0f} {hpwl:8.0f}  {name}")
tiles = collections.Counter()
for length, hpwl, _, x, y in detoured:
    tiles[(int(x // 250), int(y // 250))] += length - hpwl
print("excess by 250 um tile of the pin box centre, mm (rows from the top, x from 0):")
for ty in range(15, -1, -1):
    print(f"{ty * 250:5d} " + " ".join(f"{tiles[(tx, ty)] / 1000:5.0f}" for tx in range(16)))
