# Scan chains of psc_chip, stitched by location on the globally placed database
import glob
import math
import os
import re

import odb

out = os.environ["FLOW_OUT"]
reports = os.path.join(out, "reports")
os.makedirs(reports, exist_ok=True)
chain_count = 4

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(out, "place_global.odb"))
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    assert iterm is not None, f"{inst.getName()} has no pin {pin}"
    return iterm.getNet()


open_outputs = []


def output_net(inst, pin):
    net = pin_net(inst, pin)
    if net is None:
        net = odb.dbNet_create(block, f"scan_open_{len(open_outputs)}")
        open_outputs.append(net)
        inst.findITerm(pin).connect(net)
    return net


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# Clock tree of a register: the clock net is traced back through buffers,
# inverters and the clock gate to a pad or a clock mux. Registers behind the
# gate share the tree of its input, since func times them as one clock.
tree_of_net = {}


def clock_tree(inst, pin):
    net = pin_net(inst, pin)
    if net.getId() not in tree_of_net:
        tree_of_net[net.getId()] = trace_clock(net)
    return tree_of_net[net.getId()]


def trace_clock(net):
    inverted = False
    while True:
        source = driver(net)
        assert source is not None, f"clock net {net.getName()} has no driver"
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_inv"):
            inverted = not inverted
            net = pin_net(cell, "A")
        elif master.startswith("sg13g2_buf"):
            net = pin_net(cell, "A")
        elif master.startswith("sg13g2_") and master.endswith("gcp_1"):
            net = pin_net(cell, "CLK")
        else:
            return cell.getName() + (" inverted" if inverted else "")


# Scan registers. Every register must have been swapped for a scan flop.
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or not master.isSequential():
        continue
    if master.findMTerm("SCD") is None:
        assert master.getName().endswith("gcp_1"), f"{inst.getName()} ({master.getName()}) has no scan twin"
        continue
    flops.append(inst)
assert flops, "no scan flops in the database"
tree = {}
for flop in flops:
    tree[flop.getId()] = clock_tree(flop, "CLK")
trees = sorted(set(tree.values()), key=lambda name: -list(tree.values()).count(name))
main_tree = trees[0]

# Synchronizer stages, found by the instance names of sync_bit and
# reset_sync in the RTL, stay together in stage order and never end a chain.
sync_names = set()
for path in glob.glob("rtl/*.sv"):
    for match in re.finditer(r"^\s*(?:sync_bit|reset_sync)\b[^;]*?\b(u_\w+)\s*\(", open(path).read(), re.M):
        sync_names.add(match.group(1))
assert sync_names, "no synchronizer instances found in the RTL"
stage_pattern = re.compile(r"^(.*\.(?:%s))\.stage\\?\[(\d+)\\?\]" % "|".join(sorted(sync_names)))

units = {}
for flop in flops:
    match = stage_pattern.match(flop.getName())
    key = match.group(1) if match else flop.getName()
    units.setdefault(key, []).append(flop)
for key, members in units.items():
    members.sort(key=lambda flop: int(stage_pattern.match(flop.getName()).group(2)) if len(members) > 1 else 0)
    assert len({tree[flop.getId()] for flop in members}) == 1, f"{key} spans two clock trees"


class Unit:
    def __init__(self, members):
        self.members = members
        self.tree = tree[members[0].getId()]
        self.sync = len(members) > 1
        points = [location(flop) for flop in members]
        self.x = sum(p[0] for p in points) / len(points)
        self.y = sum(p[1] for p in points) / len(points)


all_units = [Unit(members) for members in units.values()]
synchronizers = sum(1 for unit in all_units if unit.sync)

# Pads
scan_in_nets = []
scan_out_pads = []
pad_x = []
for index in range(chain_count):
    pad_in = block.findInst(f"u_pad_scan_in{index}")
    pad_out = block.findInst(f"u_pad_scan_out{index}")
    assert pad_in is not None and pad_out is not None, f"scan pads of chain {index} missing"
    scan_in_nets.append(pin_net(pad_in, "p2c"))
    scan_out_pads.append(pad_out)
    pad_x.append(location(pad_in)[0])
assert pad_x == sorted(pad_x), "scan input pads must run west to east in index order"
scan_enable = pin_net(block.findInst("u_pad_scan_en"), "p2c")
test_mode = pin_net(block.findInst("u_pad_test_mode"), "p2c")
and_master = db.findMaster("sg13g2_and2_1")

# Strips. The units are cut west to east into four strips of equal register
# count, and chain i, whose pads are the i-th from the west, takes strip i.
all_units.sort(key=lambda unit: (unit.x, unit.y))
total = len(flops)
strips = [[] for _ in range(chain_count)]
count = 0
for unit in all_units:
    index = min(chain_count - 1, count * chain_count // total)
    strips[index].append(unit)
    count += len(unit.members)


# Serpentine through rows of 60 um from south to north. The last row runs
# toward the scan output pad, which decides the direction of the first.
def serpentine(group, end_x, row=60.0):
    if not group:
        return []
    bottom = min(unit.y for unit in group)
    rows = {}
    for unit in group:
        rows.setdefault(int((unit.y - bottom) // row), []).append(unit)
    keys = sorted(rows)
    middle = sum(unit.x for unit in group) / len(group)
    last_east = end_x > middle
    ordered = []
    for position, key in enumerate(keys):
        east = last_east == ((len(keys) - 1 - position) % 2 == 0)
        ordered += sorted(rows[key], key=lambda unit: unit.x, reverse=not east)
    return ordered


def distance(a, b):
    return abs(a.x - b.x) + abs(a.y - b.y)


# Order of one chain: the main tree in a serpentine, each other rising-edge
# tree as one segment spliced in where it adds the least wire, and the
# falling-edge registers at the head.
chains = []
for index, group in enumerate(strips):
    end_x = location(scan_out_pads[index])[0]
    order = serpentine([unit for unit in group if unit.tree == main_tree], end_x)
    for name in trees[1:]:
        members = [unit for unit in group if unit.tree == name]
        if not members:
            continue
        segment = serpentine(members, end_x)
        if name.endswith(" inverted"):
            order = segment + order
            continue
        best = None
        for position in range(1, len(order)):
            for candidate in (segment, segment[::-1]):
                cost = (distance(order[position - 1], candidate[0]) + distance(candidate[-1], order[position])
                        - distance(order[position - 1], order[position]))
                if best is None or cost < best[0]:
                    best = (cost, position, candidate)
        if best is None:
            order = order + segment
        else:
            order = order[:best[1]] + best[2] + order[best[1]:]
    while order[-1].sync:
        order[-2], order[-1] = order[-1], order[-2]
    chains.append(order)

# Stitching. A hop between two rising-edge trees gets a lockup latch, a
# negative-level latch on the launching register's clock, so that the next
# register sees the bit only after the falling edge and hold across the
# trees is half a period. A hop out of the falling-edge registers is already
# half a period wide and gets none, because a latch on their inverted clock
# would be open at the capturing edge.
lockup_master = db.findMaster("sg13g2_dllrq_1")
tie_master = db.findMaster("sg13g2_tiehi")
tie = odb.dbInst_create(block, tie_master, "scan_lockup_tiehi")
tie_net = odb.dbNet_create(block, "scan_lockup_tiehi_net")
tie.findITerm("L_HI").connect(tie_net)
tie_placed = False


def place_at(inst, x, y):
    inst.setLocation(int(x * dbu), int(y * dbu))
    inst.setPlacementStatus("PLACED")


lines = []
lengths = []
latches = 0
for index, order in enumerate(chains):
    previous_net = scan_in_nets[index]
    previous = None
    shift_length = 0
    rows = []
    for unit in order:
        for flop in unit.members:
            if previous is not None and tree[previous.getId()] != tree[flop.getId()]:
                falling = tree[previous.getId()].endswith(" inverted") or tree[flop.getId()].endswith(" inverted")
                if not falling:
                    latches += 1
                    latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{index}_{latches}")
                    x0, y0 = location(previous)
                    x1, y1 = location(flop)
                    place_at(latch, (x0 + x1) / 2, (y0 + y1) / 2)
                    if not tie_placed:
                        place_at(tie, (x0 + x1) / 2, (y0 + y1) / 2)
                        tie_placed = True
                    latch.findITerm("D").connect(previous_net)
                    latch.findITerm("GATE_N").connect(pin_net(previous, "CLK"))
                    latch.findITerm("RESET_B").connect(tie_net)
                    previous_net = odb.dbNet_create(block, f"scan_lockup_{index}_{latches}_q")
                    latch.findITerm("Q").connect(previous_net)
                    rows.append(f"  latch    {latch.getName()}  {tree[previous.getId()]}")
                elif tree[previous.getId()].endswith(" inverted"):
                    shift_length -= 1
            flop.findITerm("SCD").connect(previous_net)
            flop.findITerm("SCE").connect(scan_enable)
            shift_length += 1
            rows.append(f"  {shift_length:5d}  {flop.getName()}  {tree[flop.getId()]}")
            previous = flop
            previous_net = output_net(flop, "Q")

    # The core drives the scan output pads low; the chain end takes over
    # through an AND with test_mode, so that outside test the pad stays low
    # as in the RTL and the chain end, whose flop toggles in functional use,
    # has no path to the pin at 90 MHz.
    gate = odb.dbInst_create(block, and_master, f"scan_out_gate_{index}")
    place_at(gate, *location(previous))
    gate.findITerm("A").connect(previous_net)
    gate.findITerm("B").connect(test_mode)
    previous_net = odb.dbNet_create(block, f"scan_out_gated_{index}")
    gate.findITerm("X").connect(previous_net)
    pad_pin = scan_out_pads[index].findITerm("c2p")
    old_net = pad_pin.getNet()
    if old_net is not None:
        pad_pin.disconnect()
        loads = [iterm for iterm in old_net.getITerms() if not iterm.isOutputSignal()]
        if not loads and not old_net.getBTerms():
            for iterm in old_net.getITerms():
                tie_cell = iterm.getInst()
                iterm.disconnect()
                if tie_cell.getMaster().getName().startswith("sg13g2_tie"):
                    odb.dbInst_destroy(tie_cell)
            odb.dbNet_destroy(old_net)
    pad_pin.connect(previous_net)

    registers = sum(len(unit.members) for unit in order)
    lengths.append(shift_length)
    lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] registers {registers} length {shift_length}")
    lines += rows

if not tie_placed:
    odb.dbInst_destroy(tie)
    odb.dbNet_destroy(tie_net)

with open(os.path.join(reports, "scan_chains.txt"), "w") as report:
    report.write(f"# {len(flops)} scan flops, {synchronizers} synchronizers, {latches} lockup latches, trees: "
                 + ", ".join(f"{name} {sum(1 for f in flops if tree[f.getId()] == name)}" for name in trees) + "\n")
    report.write("# length is the number of shift cycles from scan_in to scan_out\n")
    report.write("\n".join(lines) + "\n")
print("scan chains:", " ".join(str(length) for length in lengths), "cycles,", latches, "lockup latches")

odb.write_db(db, os.path.join(out, "scan.odb"))
