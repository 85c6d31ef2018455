# Floorplan and scan targets, held against a placed psc_chip database and the flow's settings
import configparser
import csv
import os
import re
import sys

# Targets from the specification's floorplan, package and scan sections
UTILIZATION = 0.53
UTILIZATION_BAND = (0.48, 0.58)  # the floorplan's 60.48 um sizing step alone moves it by about 5 points
SCAN_CHAINS = 4
CHAIN_SPREAD = 0.10
CHANNEL_DEPTH = 50.0
PIN_EDGES = {f"bank{b}": edge for b, edge in
             [(0, "north"), (1, "north"), (2, "north"), (3, "south"), (4, "south"), (5, "north"), (6, "south"), (7, "south")]}
PIN_EDGES.update({"sine": "east", "line_buf": "east"})
SIDES = [
    (r"clk_core|vid_.*", "west"),
    (r"disp_.*", "east"),
    (r"spi_.*|irq|rst_n|scan_en|test_mode|scan_in\[\d\]", "south"),
    (r"scan_out\[\d\]", "north"),
]
SUPPLY_PORTS = {"VDD", "VSS", "IOVDD", "IOVSS"}
MACROS = {
    "RM_IHPSG13_1P_2048x64_c2_bm_bist": "bank",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "sine",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "line_buf",
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []


def report(ok, what, text):
    print(f"{'PASS' if ok else 'FAIL'}  {what:14s} {text}")
    if not ok:
        failures.append(what)


def stop(text):
    print(f"FAIL  input          {text}")
    print("floorplan check: FAIL (input)")
    sys.exit(2)


# inputs
if len(sys.argv) != 3:
    stop("usage: openroad -python -exit scripts/check_floorplan.py DATABASE.odb SETTINGS.cfg")
odb_path, settings_path = sys.argv[1:]
for path in (odb_path, settings_path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        stop(f"{path} is missing or unreadable")

settings = configparser.ConfigParser(inline_comment_prefixes=("#", ";"))
settings.optionxform = str
try:
    settings.read(settings_path)
    pad_list_path = settings["floorplan"]["pad_list"]
    set_utilization = settings.getfloat("floorplan", "utilization")
    halo = settings.getfloat("floorplan", "halo")
    set_edges = dict(settings["macros"])
    min_layer, max_layer = settings["routing"]["signal_layers"].split()
    set_chains = settings.getint("scan", "chains")
    set_stitched = settings.getboolean("scan", "stitched")
except (configparser.Error, KeyError, ValueError) as error:
    stop(f"{settings_path}: {type(error).__name__} {error}")
if not os.path.isfile(pad_list_path):
    stop(f"pad list {pad_list_path} is missing")
with open(pad_list_path, newline="") as stream:
    pads = list(csv.DictReader(stream))
if not pads or not {"side", "slot", "instance", "port", "cell"} <= pads[0].keys():
    stop(f"{pad_list_path} has no side, slot, instance, port and cell columns")

import odb  # noqa: E402  (only openroad -python has it)

# OpenDB aborts the whole process on a file that is not a database, so look at its header first
with open(odb_path, "rb") as stream:
    if stream.read(8) != b"EHTABDAN":
        stop(f"{odb_path} is not an OpenDB database")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, odb_path)
except Exception as error:
    stop(f"{odb_path} cannot be read: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    stop(f"{odb_path} holds no design")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()


def um2(area):
    return area / dbu**2


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def wire_segments(wire):
    """(layer, box) of each routed segment and via of a signal wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last, found = None, None, []
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple((decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2])
            start = last or point
            found.append((layer.getName(), (min(start[0], point[0]), min(start[1], point[1]),
                                            max(start[0], point[0]) + 1, max(start[1], point[1]) + 1)))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = bottom if layer is not None and layer.getName() == top.getName() else top
    return found


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y1 > top:
                covered += y1 - (y0 if top is None else max(y0, top))
                top = y1
        area += covered * (x1 - x0)
    return area


# settings against the targets
for role, edge in PIN_EDGES.items():
    given = set_edges.get(role)
    report(given == edge, "settings", f"{role} pins {given or 'not given'} (floorplan: {edge})")
report(abs(set_utilization - UTILIZATION) < 1e-6, "settings", f"utilization {set_utilization:g} (target {UTILIZATION:g})")
report(set_chains == SCAN_CHAINS, "settings", f"{set_chains} scan chains (target {SCAN_CHAINS})")
for row in pads:
    if row["port"] in SUPPLY_PORTS:
        continue
    wanted = next((side for pattern, side in SIDES if re.fullmatch(pattern, row["port"])), None)
    if row["side"] != wanted:
        report(False, "pad list", f"{row['port']} is listed {row['side']}, the package puts it {wanted}")

# core, notch and free area
core_box = box_of(block.getCoreArea())
points = [(p.x(), p.y()) for p in block.getCoreAreaPolygon().getPoints()]
core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
middle_x, middle_y = (core_box[0] + core_box[2]) // 2, (core_box[1] + core_box[3]) // 2
notch = (middle_x, middle_y, core_box[2], core_box[3])
south_half = (core_box[0], core_box[1], core_box[2], middle_y)
northwest = (core_box[0], middle_y, middle_x, core_box[3])
box_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
report(abs(core_area - 0.75 * box_area) <= 0.001 * box_area, "core",
       f"{um2(core_area) / 1e6:.3f} mm2, {core_area / box_area:.1%} of the "
       f"{(core_box[2] - core_box[0]) / dbu:.1f} um square box (an L without its northeast quarter)")

macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in MACROS]
margin = int(round(halo * dbu))
blocked = []
for inst in macros:
    box = box_of(inst.getBBox())
    grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    blocked += [part for part in (clip(grown, south_half), clip(grown, northwest)) if part]
free_area = core_area - union_area(blocked)
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType().startswith("CORE") and master.getType() != "CORE_SPACER":
        cell_area += master.getWidth() * master.getHeight()
utilization = cell_area / free_area if free_area > 0 else float("inf")
report(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1], "utilization",
       f"{utilization:.1%}: {um2(cell_area):.0f} um2 of cells in {um2(free_area):.0f} um2 left by the notch, "
       f"{len(macros)} macros and {halo:g} um halos (band {UTILIZATION_BAND[0]:.0%} to {UTILIZATION_BAND[1]:.0%})")

# keep-out
inside = [inst.getName() for inst in block.getInsts() if overlap(box_of(inst.getBBox()), notch)]
report(not inside, "notch", f"{len(inside)} instances inside {inside[:3]}")
rows = [row.getName() for row in block.getRows() if overlap(box_of(row.getBBox()), notch)]
report(not rows, "notch", f"{len(rows)} rows inside {rows[:3]}")
straps = []
wires = []
segments = {}
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            straps += [f"{net.getName()} {box.getTechLayer().getName() if box.getTechLayer() else 'via'}"
                       for box in swire.getWires() if overlap(box_of(box), notch)]
    wire = net.getWire()
    if wire is not None and not net.isSpecial():
        segments[net.getName()] = wire_segments(wire)
        if any(overlap(box, notch) for _, box in segments[net.getName()]):
            wires.append(net.getName())
    for guide in net.getGuides():
        if overlap(box_of(guide.getBox()), notch):
            wires.append(net.getName())
            break
report(not straps, "notch", f"{len(straps)} special wires inside {straps[:3]}")
report(not wires, "notch", f"{len(set(wires))} signal nets routed inside {sorted(set(wires))[:3]}")

# pads
die = box_of(block.getDieArea())
for row in pads:
    inst = block.findInst(row["instance"])
    if inst is None:
        report(False, "pads", f"{row['instance']} is not in the database")
        continue
    if inst.getMaster().getName() != row["cell"]:
        report(False, "pads", f"{row['instance']} is a {inst.getMaster().getName()}, the pad list says {row['cell']}")
    box = box_of(inst.getBBox())
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    distance = {"west": center[0] - die[0], "east": die[2] - center[0], "south": center[1] - die[1], "north": die[3] - center[1]}
    side = min(distance, key=distance.get)
    row["placed"], row["along"] = side, center[1] if side in ("west", "east") else center[0]
    if side != row["side"]:
        report(False, "pads", f"{row['instance']} ({row['port']}) sits on the {side} side, the pad list says {row['side']}")
    if row["port"] not in SUPPLY_PORTS:
        pin = inst.findITerm("pad")
        net = pin.getNet() if pin else None
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if row["port"] not in ports:
            report(False, "pads", f"{row['instance']} drives {ports or 'no port'}, the pad list says {row['port']}")
for side in ("west", "south", "east", "north"):
    placed = sorted((row for row in pads if row.get("placed") == side), key=lambda row: row["along"])
    slots = [int(row["slot"]) for row in placed]
    ordered = slots in (sorted(slots), sorted(slots, reverse=True))
    supplies = {port: sum(row["port"] == port for row in placed) for port in sorted(SUPPLY_PORTS)}
    paired = supplies["VDD"] == supplies["VSS"] >= 1 and supplies["IOVDD"] == supplies["IOVSS"] >= 1
    report(len(placed) == 16 and ordered and paired, "pads",
           f"{side}: {len(placed)} pads in {'slot order' if ordered else 'an order unlike the pad list'}, supplies {supplies}")
report(len(pads) == 64 and not any(what == "pads" for what in failures), "pads",
       f"{len(pads)} pads of {pad_list_path} on their sides, each on its port")

# SRAM orientation
channel = int(round(CHANNEL_DEPTH * dbu))
boxes = {inst.getName(): box_of(inst.getBBox()) for inst in macros}
found = set()
for inst in macros:
    role = MACROS[inst.getMaster().getName()]
    if role == "bank":
        index = re.search(r"bank\\?\[?(\d+)", inst.getName())
        role = f"bank{index.group(1)}" if index else inst.getName()
    found.add(role)
    box = boxes[inst.getName()]
    inside = box[0] >= core_box[0] and box[1] >= core_box[1] and box[2] <= core_box[2] and box[3] <= core_box[3]
    outline = tuple(round(v / dbu, 2) for v in box)
    report(inside and not overlap(box, notch), "macros", f"{inst.getName()} at {outline} um "
           + ("lies in the L-shaped core" if inside and not overlap(box, notch) else "reaches outside the L-shaped core"))
    edges = {}
    for pin in inst.getITerms():
        if pin.getSigType() != "SIGNAL" or pin.getNet() is None:
            continue
        pin_box = box_of(pin.getBBox())
        gaps = {"west": pin_box[0] - box[0], "east": box[2] - pin_box[2], "south": pin_box[1] - box[1], "north": box[3] - pin_box[3]}
        edges.setdefault(min(gaps, key=gaps.get), []).append(pin_box)
    edge = max(edges, key=lambda side: len(edges[side])) if edges else None
    span = edges.get(edge, [box])
    low_x, high_x = min(b[0] for b in span), max(b[2] for b in span)
    low_y, high_y = min(b[1] for b in span), max(b[3] for b in span)
    front = {"north": (low_x, box[3], high_x, box[3] + channel), "south": (low_x, box[1] - channel, high_x, box[1]),
             "east": (box[2], low_y, box[2] + channel, high_y), "west": (box[0] - channel, low_y, box[0], high_y)}.get(edge)
    facing = front is not None and not overlap(front, notch) and \
        front[0] >= core_box[0] and front[1] >= core_box[1] and front[2] <= core_box[2] and front[3] <= core_box[3] and \
        not any(overlap(front, other) for name, other in boxes.items() if name != inst.getName())
    wanted = PIN_EDGES.get(role)
    report(edge == wanted and len(edges) == 1 and facing, "macros",
           f"{inst.getName()} {inst.getOrient()}: pins {edge} (floorplan: {wanted}), "
           f"{'facing' if facing else 'not facing'} {CHANNEL_DEPTH:g} um of free core")
report(found == set(PIN_EDGES), "macros", f"{len(found)} SRAMs found, missing {sorted(set(PIN_EDGES) - found)}")

# macros legal: placed and fixed, on the manufacturing grid, apart from each other
grid_step = max(1, int(round(tech.getManufacturingGrid()))) if tech.hasManufacturingGrid() else 1
for inst in macros:
    box = boxes[inst.getName()]
    status = inst.getPlacementStatus()
    on_grid = box[0] % grid_step == 0 and box[1] % grid_step == 0
    apart = not any(overlap(box, other) for name, other in boxes.items() if name != inst.getName())
    report(status in ("FIRM", "LOCKED", "FIXED", "COVER") and on_grid and apart, "macros",
           f"{inst.getName()} {status}, {'on' if on_grid else 'off'} the {grid_step} dbu grid, "
           f"{'apart from' if apart else 'overlapping'} the other macros")

# supplies: every power and ground pin of every instance is on a supply net of its kind
loose = []
for inst in block.getInsts():
    for pin in inst.getITerms():
        kind = pin.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = pin.getNet()
        if net is None or not net.isSpecial() or net.getSigType() != kind:
            loose.append(f"{inst.getName()}/{pin.getMTerm().getName()}")
report(not loose, "supplies", f"{len(loose)} supply pins unconnected or on a net of the wrong kind {loose[:3]}")

# routing layers
levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
if min_layer not in levels or max_layer not in levels or levels[min_layer] >= levels[max_layer]:
    report(False, "routing", f"signal layers {min_layer} to {max_layer} are not a range of routing layers")
else:
    low, high = levels[min_layer], levels[max_layer]
    stored = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    if stored[1] <= 0:
        print(f"NOTE  routing        the database holds no routing layers yet; the settings give {min_layer} to {max_layer}")
    else:
        report(stored == (low, high), "routing", f"database levels {stored}, settings {min_layer} to {max_layer} ({low}, {high})")
    strays = {f"{name} on {layer}" for name, found in segments.items() for layer, _ in found
              if layer in levels and not low <= levels[layer] <= high}
    report(not strays, "routing", f"{len(strays)} signal wires outside {min_layer} to {max_layer} {sorted(strays)[:3]}")
    power = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
             for swire in net.getSWires() for box in swire.getWires() if box.getTechLayer() is not None}
    unused = [metal for metal in METALS if metal not in power and not (metal in levels and low <= levels[metal] <= high)]
    report(not unused, "routing", f"every metal carries signals or supply; unused: {unused}")
    for inst in macros:
        box = boxes[inst.getName()]
        over = {swire_box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                for swire in net.getSWires() for swire_box in swire.getWires()
                if swire_box.getTechLayer() is not None and overlap(box_of(swire_box), box)}
        low_metal = sorted(over & set(METALS[:4]))
        high_metal = sorted(over & set(METALS[4:]))
        report(high_metal and not low_metal, "routing",
               f"{inst.getName()} grid on {high_metal or 'nothing'}" + (f", and on blocked {low_metal}" if low_metal else ""))

# scan chains
scan_cells = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
pad_of = {row["port"]: row["instance"] for row in pads}
scan_out_pads = {pad_of.get(f"scan_out[{k}]") for k in range(SCAN_CHAINS)}


def chain_sinks(net, depth=0):
    """The next scan element on a chain net: a scan input, a lockup latch, or a scan-out pad."""
    found = []
    for pin in net.getITerms():
        inst, name = pin.getInst(), pin.getMTerm().getName()
        master = inst.getMaster().getName()
        if not pin.isInputSignal():
            continue
        if name == "SCD" or (name == "D" and re.match(r"sg13g2_dl", master)) or name == "c2p" and inst.getName() in scan_out_pads:
            found.append(pin)
        elif depth < 6 and re.match(r"sg13g2_(buf|inv|dlygate|and2)_", master):
            out = next((p for p in inst.getITerms() if p.isOutputSignal()), None)
            if out is not None and out.getNet() is not None:
                found += chain_sinks(out.getNet(), depth + 1)
    return found


chains = []
broken = []
for k in range(SCAN_CHAINS):
    start = block.findInst(pad_of.get(f"scan_in[{k}]", ""))
    pin = start.findITerm("p2c") if start else None
    net = pin.getNet() if pin else None
    length, seen, end = 0, set(), None
    while net is not None:
        sinks = chain_sinks(net)
        if len(sinks) != 1:
            if length or sinks:
                broken.append(f"scan_in[{k}] after {length} cells: {len(sinks)} next elements at {net.getName()}")
            break
        sink = sinks[0]
        inst = sink.getInst()
        if "IOPad" in inst.getMaster().getName():
            end = inst.getName()
            break
        if inst.getName() in seen:
            broken.append(f"scan_in[{k}] loops at {inst.getName()}")
            break
        seen.add(inst.getName())
        length += sink.getMTerm().getName() == "SCD"
        last = inst.getName()
        out = inst.findITerm("Q") or next((p for p in inst.getITerms() if p.isOutputSignal()), None)
        net = out.getNet() if out else None
    if end:
        chains.append((k, length, end, last if length else None))
stitched = bool(chains) or bool(broken)
if not stitched:
    report(not set_stitched, "scan", f"chains not yet stitched ({len(scan_cells)} scan flops, {len(flops)} sequential cells)"
           + ("; the settings say they are" if set_stitched else ""))
else:
    for k, length, end, last in chains:
        expected = pad_of.get(f"scan_out[{k}]")
        synchronizer = last is not None and re.search(r"sync.*stage\\?\[0\\?\]", last)
        report(end == expected and not synchronizer, "scan",
               f"chain {k}: {length} scan flops from scan_in[{k}] to {end} (expected {expected})"
               + (f", ending on synchronizer stage {last}" if synchronizer else ""))
    for text in broken:
        report(False, "scan", text)
    lengths = [length for _, length, _, _ in chains]
    total = sum(lengths)
    even = lengths and max(lengths) - min(lengths) <= CHAIN_SPREAD * total / len(lengths)
    report(len(chains) == SCAN_CHAINS and even and total == len(scan_cells), "scan",
           f"{len(chains)} chains of {lengths} hold {total} of {len(scan_cells)} scan flops (lengths within {CHAIN_SPREAD:.0%} of the mean)")

print(f"floorplan check: {'FAIL (' + ', '.join(sorted(set(failures))) + ')' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
