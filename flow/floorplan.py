# Floorplan of psc_chip: L-shaped core, pad ring, SRAM rows, scan flops and grid
import csv
import math
import os
import re

import odb
import openroad

out = os.environ["FLOW_OUT"]
reports = os.path.join(out, "reports")
tech_handle = openroad.Tech()
design = openroad.Design(tech_handle)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} flow_message") != "0":
        raise RuntimeError(design.evalTclString("set flow_message"))


tcl("source flow/setup.tcl")
tcl(f"read_verilog {out}/synth.v")
tcl("link_design psc_chip")
tcl("set_dont_use $dont_use_cells")
tcl(f"read_sdc {os.environ['FLOW_SDC']}")

db = openroad.get_db()
block = design.getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


# ABC buffers out, then scan flops in. scan_replace must run before the
# power grid exists, because on this kit it crashes afterwards.
tcl("remove_buffers")
tcl("set_dft_config -max_chains 4 -clock_mixing clock_mix")
tcl("scan_replace")

# Standard-cell area to place
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE" or master.getType().startswith("CORE_"):
        cell_area += master.getWidth() * master.getHeight() / dbu**2

# Macro outlines, found by master
bank_master = db.findMaster("RM_IHPSG13_1P_2048x64_c2_bm_bist")
sine_master = db.findMaster("RM_IHPSG13_1P_512x64_c2_bm_bist")
line_master = db.findMaster("RM_IHPSG13_2P_512x32_c2_bm_bist")
bank_w = bank_master.getWidth() / dbu
bank_h = bank_master.getHeight() / dbu
sine_w = sine_master.getWidth() / dbu
sine_h = sine_master.getHeight() / dbu
line_w = line_master.getWidth() / dbu
line_h = line_master.getHeight() / dbu


def last_index(name):
    return int(re.findall(r"\d+", name)[-1])


banks = sorted((i for i in block.getInsts() if i.getMaster() == bank_master), key=lambda i: last_index(i.getName()))
sines = [i for i in block.getInsts() if i.getMaster() == sine_master]
lines = [i for i in block.getInsts() if i.getMaster() == line_master]
assert len(banks) == 8 and len(sines) == 1 and len(lines) == 1, "expected eight banks, one sine table, one line buffer"

# Core box. The L is a square of side S without its northeast quarter. Each
# half of S holds two bank rows and the channel C between them, so
# S / 2 = 2 h + C + g / 2, where g is the gap between back-to-back and
# side-by-side macros. S is the side whose cells fill nearest 53% of what
# the notch, macros and halos leave, and at least the side that gives
# every channel its minimum width. S / 2 is kept a whole number of rows
# (3.78 um) and of sites (0.48 um), so the core edges and the notch lie on
# the placement grid.
utilization = 0.53
halo = 10.0
gap = halo
min_channel = 120.0
grid = 60.48


def macro_boxes(side):
    half = side / 2
    middle_y = half - gap / 2 - bank_h
    boxes = {}
    for b in (0, 1, 2):
        boxes[("bank", b)] = (b * (bank_w + gap), 0.0, bank_w, bank_h, "MX")
    for k, b in enumerate((3, 4, 7)):
        boxes[("bank", b)] = (side - bank_w - (2 - k) * (bank_w + gap), middle_y, bank_w, bank_h, "R0")
    boxes[("bank", 5)] = (half - bank_w, half + gap / 2, bank_w, bank_h, "MX")
    boxes[("bank", 6)] = (half - bank_w, side - bank_h, bank_w, bank_h, "R0")
    boxes[("sine", 0)] = (0.0, side - sine_w, sine_h, sine_w, "R90")
    boxes[("line", 0)] = (0.0, side - sine_w - gap - line_w, line_h, line_w, "R90")
    return boxes


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x0 and r[2] >= x1)
        covered, top = 0.0, -math.inf
        for y0, y1 in spans:
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        area += covered * (x1 - x0)
    return area


def free_area(side):
    half = side / 2
    parts = [(0, 0, side, half), (0, half, half, side)]
    blocked = []
    for x, y, w, h, _ in macro_boxes(side).values():
        for px0, py0, px1, py1 in parts:
            box = (max(x - halo, px0), max(y - halo, py0), min(x + w + halo, px1), min(y + h + halo, py1))
            if box[0] < box[2] and box[1] < box[3]:
                blocked.append(box)
    return 0.75 * side * side - union_area(blocked)


side_channel = 2 * (2 * bank_h + min_channel + gap / 2)
side = math.ceil(side_channel / grid) * grid
while cell_area / free_area(side) > utilization:
    side += grid
# The grid step moves the utilization by about 5 points, so take the side
# whose utilization lies nearest the target
if side - grid >= side_channel and \
        cell_area / free_area(side - grid) - utilization < utilization - cell_area / free_area(side):
    side -= grid
channel = side / 2 - 2 * bank_h - gap / 2
boxes = macro_boxes(side)

# Die. Between core box and pads lie the core ring and a routing gap, then
# the 180 um pad cells, the 70 um bond pads and 70 um to the seal ring.
# The core origin is a whole number of rows (3.78 um) and sites (0.48 um).
pad_depth = 180.0
bond_offset = 70.0 + 70.0
core_gap = 80.0
origin = math.ceil((core_gap + pad_depth + bond_offset) / 30.24) * 30.24
die = side + 2 * origin

half = side / 2
core_polygon = [0, 0, side, 0, side, half, half, half, half, side, 0, side]
core_points = " ".join(f"{origin + v:.3f}" for v in core_polygon)
tcl(f"initialize_floorplan -die_area {{0 0 {die:.3f} 0 {die:.3f} {die:.3f} 0 {die:.3f}}} "
    f"-core_area {{{core_points}}} -site CoreSite")

# Routing tracks on the cell grid, 0.48 um across and 0.42 um up
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# Pad ring from the pad list, 16 evenly spaced slots a side
tcl("make_fake_io_site -name IOLibSite -width 1 -height 180")
tcl("make_fake_io_site -name IOLibCSite -width 180 -height 180")
tcl(f"make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset {bond_offset}")
slot_pitch = (die - 2 * (bond_offset + pad_depth)) / 16
pad_width = 80.0
pads = list(csv.DictReader(open("doc/pad_list.csv")))
assert len(pads) == 64, "the pad list must hold 64 pads"
rows = {"north": "IO_NORTH", "south": "IO_SOUTH", "east": "IO_EAST", "west": "IO_WEST"}
for pad in pads:
    inst = block.findInst(pad["instance"])
    assert inst is not None, f"pad {pad['instance']} is not in the netlist"
    assert inst.getMaster().getName() == pad["cell"], f"pad {pad['instance']} is not a {pad['cell']}"
    start = bond_offset + pad_depth + slot_pitch * (int(pad["slot"]) + 0.5) - pad_width / 2
    tcl(f"place_pad -row {rows[pad['side']]} -location {start:.3f} {pad['instance']}")
tcl("place_corners sg13g2_Corner")
fillers = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
for row in rows.values():
    tcl(f"place_io_fill -row {row} {fillers}")
# Pad supplies on the chip's nets before the ring is joined by abutment,
# which otherwise leaves every supply pad on a ring net of its own
for pin, net, kind in (("vdd", "VDD", "-power"), ("vss", "VSS", "-ground"),
                       ("iovdd", "IOVDD", "-power"), ("iovss", "IOVSS", "-ground")):
    tcl(f"add_global_connection -net {net} -pin_pattern {{^{pin}$}} {kind}")
tcl("global_connect")
tcl("connect_by_abutment")
tcl("place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*")
tcl("remove_io_rows")

# Macros, each bank by the index in its name
placed = {("bank", last_index(i.getName())): i for i in banks}
placed[("sine", 0)] = sines[0]
placed[("line", 0)] = lines[0]
core_right = block.getCoreArea().xMax() / block.getDbUnitsPerMicron() - origin
for key, inst in placed.items():
    x, y, w, _, orient = boxes[key]
    # The core edge snaps to the site grid, so a macro flush with it is kept inside
    x = math.floor(min(x, core_right - w) / 0.48) * 0.48
    inst.setOrient(orient)
    inst.setLocation(um(origin + x), um(origin + y))
    inst.setPlacementStatus("FIRM")
    bbox = inst.getBBox()
    assert abs(bbox.xMin() - um(origin + x)) <= 1 and abs(bbox.yMin() - um(origin + y)) <= 1, inst.getName()
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width 20")
for inst in placed.values():
    inst.setPlacementStatus("FIRM")

# Notch: no rows, no cells and no wires in the northeast quarter
notch = (um(origin + half), um(origin + half), um(origin + side), um(origin + side))
odb.dbBlockage_create(block, *notch)
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, *notch)

# Bank controllers. The plan holds each one in a placement region in front
# of its bank's pins. With regions the legalizer could not place the
# controllers' cells (DPL-0017, see runs/place_regions.rst), so for now the
# controllers are placed by connectivity alone, and the report gives the
# depth that a region would need.
controller_density = 0.6
controllers = {b: [] for b in range(8)}
for inst in block.getInsts():
    match = re.match(r"(.*?bank_ctrl[^./]*)[./]", inst.getName())
    if match and inst.getMaster().getType().startswith("CORE"):
        controllers[last_index(match.group(1))].append(inst)
region_depths = {}
for b, members in controllers.items():
    assert members, f"no cells of bank_ctrl {b} found"
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in members) / dbu**2
    x, y, w, h, orient = boxes[("bank", b)]
    depth = min(channel / 2 - halo, area / controller_density / w)
    region_depths[b] = math.ceil(depth / 3.78) * 3.78

# Power grid
tcl("source flow/pdn.tcl")

# Floorplan report
row_area = sum(r.getBBox().dx() * r.getBBox().dy() for r in block.getRows()) / dbu**2
with open(os.path.join(reports, "floorplan.txt"), "w") as report:
    report.write(f"standard-cell area       {cell_area:12.0f} um2\n")
    report.write(f"core box side S          {side:12.2f} um\n")
    report.write(f"channel width C          {channel:12.2f} um\n")
    report.write(f"die side                 {die:12.2f} um\n")
    report.write(f"L-shaped core            {0.75 * side * side:12.0f} um2\n")
    report.write(f"free after macros, halos {free_area(side):12.0f} um2\n")
    report.write(f"row area                 {row_area:12.0f} um2\n")
    report.write(f"utilization, free area   {100 * cell_area / free_area(side):12.1f} %\n")
    report.write(f"utilization, row area    {100 * cell_area / row_area:12.1f} %\n")
    for b in range(8):
        report.write(f"bank_ctrl{b}: {len(controllers[b])} cells, a region would be {region_depths[b]:.2f} um deep\n")

odb.write_db(db, os.path.join(out, "floorplan.odb"))
