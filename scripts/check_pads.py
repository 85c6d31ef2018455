# Pad list against the layout (openroad -python -exit scripts/check_pads.py [DATABASE] [PAD_LIST])
import csv
import os
import sys

from layout_db import open_block, stop

SIDES = ("west", "south", "east", "north")
SLOTS = 16
SUPPLY_PORTS = {"VDD", "VSS", "IOVDD", "IOVSS"}
TOLERANCE = 1.0

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "final.odb")
pad_list = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "doc", "pad_list.csv")

failures = []


def report(ok, what, text):
    print(f"{'PASS' if ok else 'FAIL'}  {what:14s} {text}")
    if not ok:
        failures.append(what)


# Pad list
if not os.path.isfile(pad_list):
    stop("pads", f"{pad_list} is missing")
with open(pad_list, newline="") as stream:
    rows = list(csv.DictReader(stream))
if not rows or not {"side", "slot", "instance", "port", "cell"} <= rows[0].keys():
    stop("pads", f"{pad_list} has no side, slot, instance, port and cell columns")
for number, row in enumerate(rows, start=2):
    if None in row or any(row.get(key) in (None, "") for key in ("side", "slot", "instance", "port", "cell")) \
            or row["side"] not in SIDES or not row["slot"].isdigit() or int(row["slot"]) >= SLOTS:
        stop("pads", f"{pad_list} line {number} cannot be read: {row}")
    row["slot"] = int(row["slot"])
places = [(row["side"], row["slot"]) for row in rows]
instances = [row["instance"] for row in rows]
report(len(rows) == SLOTS * len(SIDES) and len(set(places)) == len(rows) and len(set(instances)) == len(rows), "pad list",
       f"{len(rows)} rows, {len(set(places))} distinct slots, {len(set(instances))} distinct instances "
       f"(package: {SLOTS} slots on each of {len(SIDES)} sides)")

block = open_block("pads", database)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def nearest_side(inst):
    x, y = center(inst)
    distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distance, key=distance.get)


def along(side, point):
    return point[1] if side in ("west", "east") else point[0]


# Slots lie evenly between the inner edges of the corner cells
corner_cells = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner"]
if len(corner_cells) != 4:
    stop("pads", f"{database} holds {len(corner_cells)} corner cells, not 4")
middle_x, middle_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
boxes = [inst.getBBox() for inst in corner_cells]
south = [box.yMax() for box in boxes if box.yMax() < middle_y]
north = [box.yMin() for box in boxes if box.yMin() > middle_y]
west = [box.xMax() for box in boxes if box.xMax() < middle_x]
east = [box.xMin() for box in boxes if box.xMin() > middle_x]
if not (len(south) == len(north) == len(west) == len(east) == 2):
    stop("pads", f"the corner cells of {database} are not in the four die corners")
span = {"west": (max(south), min(north)), "east": (max(south), min(north)),
        "south": (max(west), min(east)), "north": (max(west), min(east))}

# Every listed pad: cell, side, slot, port
pads = [inst for inst in block.getInsts()
        if inst.getMaster().getType().startswith("PAD") and inst.getMaster().getType() != "PAD_SPACER"]
placed = {side: [] for side in SIDES}
for row in rows:
    name, port = row["instance"], row["port"]
    inst = block.findInst(name)
    if inst is None:
        report(False, "pads", f"{name} ({port}) is not in the layout")
        continue
    row["inst"] = inst
    if inst.getMaster().getName() != row["cell"]:
        report(False, "pads", f"{name} is a {inst.getMaster().getName()}, the pad list says {row['cell']}")
    if not inst.isPlaced():
        report(False, "pads", f"{name} is not placed")
    side = nearest_side(inst)
    placed[side].append(row)
    if side != row["side"]:
        report(False, "pads", f"{name} ({port}) sits on the {side} side, the pad list says {row['side']}")
    low, high = span[side]
    middle = low + (high - low) * (row["slot"] + 0.5) / SLOTS
    offset = (along(side, center(inst)) - middle) / dbu
    if side == row["side"] and abs(offset) > TOLERANCE:
        report(False, "pads", f"{name} ({port}) lies {offset:+.2f} um from the middle of {side} slot {row['slot']}")

    # The pad pin of a supply pad is its own supply pin (vdd on a VDD pad)
    pin = inst.findITerm(port.lower() if port in SUPPLY_PORTS else "pad")
    net = pin.getNet() if pin is not None else None
    row["net"] = net
    if net is None:
        report(False, "pads", f"{name} has no connected {'supply' if port in SUPPLY_PORTS else 'pad'} pin for {port}")
    elif port in SUPPLY_PORTS:
        if net.getName() != port:
            report(False, "pads", f"{name} pin {pin.getMTerm().getName()} is on net {net.getName()}, the pad list says {port}")
    else:
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports != [port]:
            report(False, "pads", f"{name} pad pin is on port {ports or 'none'}, the pad list says {port}")

# Order along each side, west to east and south to north
for side in SIDES:
    ranked = sorted(placed[side], key=lambda row: along(side, center(row["inst"])))
    slots = [row["slot"] for row in ranked]
    report(slots == list(range(SLOTS)), "order", f"{side}: {len(ranked)} pads, slots in layout order {slots}")

# Pads in the layout that the list does not hold
listed = set(instances)
unlisted = sorted(inst.getName() for inst in pads if inst.getName() not in listed)
report(not unlisted, "unlisted", f"{len(pads)} pad cells in the layout, {len(unlisted)} not in the pad list {unlisted[:5]}")
signal_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getNet().getSigType() == "SIGNAL"}
unpadded = sorted(signal_ports - {row["port"] for row in rows})
report(not unpadded, "unlisted", f"{len(signal_ports)} signal ports, {len(unpadded)} without a listed pad {unpadded[:5]}")

# Bond pads: one on the outer edge of every pad, centred on it, on its net
bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
if bond_pads:
    claimed = {}
    for row in rows:
        inst = row.get("inst")
        if inst is None:
            continue
        side = nearest_side(inst)
        box = inst.getBBox()
        outer = {"west": box.xMin(), "east": box.xMax(), "south": box.yMin(), "north": box.yMax()}[side]
        found = []
        for bond in bond_pads:
            bond_box = bond.getBBox()
            touching = {"west": bond_box.xMax() == outer, "east": bond_box.xMin() == outer,
                        "south": bond_box.yMax() == outer, "north": bond_box.yMin() == outer}[side]
            if touching and abs(along(side, center(bond)) - along(side, center(inst))) <= TOLERANCE * dbu:
                found.append(bond)
        if len(found) != 1:
            report(False, "bond pads", f"{row['instance']} has {len(found)} bond pads on its outer edge")
            continue
        bond = found[0]
        claimed[bond.getName()] = row["instance"]
        bond_pin = next(iter(bond.getITerms()), None)
        bond_net = bond_pin.getNet() if bond_pin is not None else None
        if bond_net is None or row["net"] is None or bond_net.getName() != row["net"].getName():
            report(False, "bond pads", f"{bond.getName()} is on net {bond_net.getName() if bond_net else 'none'}, "
                   f"its pad {row['instance']} on {row['net'].getName() if row['net'] else 'none'}")
    stray = sorted(bond.getName() for bond in bond_pads if bond.getName() not in claimed)
    report(len(claimed) == len(rows) and not stray, "bond pads",
           f"{len(bond_pads)} bond pads, {len(claimed)} on listed pads, {len(stray)} elsewhere {stray[:5]}")
else:
    report(False, "bond pads", "the layout holds no bond pads, and the kit's pad cells carry none")

report(not failures, "pads", f"{len(rows)} pads of {pad_list} against {database}")
print(f"pads check: {'FAIL (' + ', '.join(sorted(set(failures))) + ')' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
