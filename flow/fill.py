# Activ, GatPoly and metal fill for the density rules of the IHP SG13G2 deck
import math
import time

import pya

FILLER = 22
NOFILL = 23
SLIT = 24
EDGESEAL = (39, 0)
TRANS = (26, 0)
NOMETFILLER = (160, 0)
ACTIV = 1
GATPOLY = 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
MACRO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")

# Front-end shapes that Activ and GatPoly fill keep 1.1 um from (AFil.c,
# AFil.d, AFil.e, GFil.d, GFil.e, GFil.f)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21), (1, NOFILL), (5, NOFILL)]
FRONT_END_SPACE = 1.1

# Fill patterns, each a list of boxes (left, bottom, right, top) in um and
# a pitch. Each pass fills what the ones before it left free. The first
# Metal1 pass runs at the row pitch from the rows' origin, so that its boxes
# sit between the followpins. Metal fill is at most 5 um wide (MFil.a2) and
# top-metal fill at most 10 um (TM1Fil.a1, TM2Fil.a1).
METAL_PASSES = {
    "Metal1": [([(0.0, 0.64, 2.0, 3.14)], (2.6, None)), ([(0.0, 0.0, 1.0, 1.0)], (1.5, 1.5))],
    "Metal2": [([(0.0, 0.0, 3.0, 3.0)], (4.2, 4.2))],
    "Metal3": [([(0.0, 0.0, 3.0, 3.0)], (4.4, 4.4))],
    "Metal4": [([(0.0, 0.0, 3.0, 3.0)], (4.6, 4.6)), ([(0.0, 0.0, 1.2, 1.2)], (1.9, 1.9))],
    "Metal5": [([(0.0, 0.0, 3.0, 3.0)], (4.6, 4.6)), ([(0.0, 0.0, 1.2, 1.2)], (1.9, 1.9))],
    "TopMetal1": [([(0.0, 0.0, 5.0, 10.0)], (8.05, 13.05)), ([(0.0, 0.0, 5.0, 5.0)], (8.05, 8.05))],
    "TopMetal2": [([(0.0, 0.0, 5.0, 10.0)], (8.05, 13.05)), ([(0.0, 0.0, 5.0, 5.0)], (8.05, 8.05))],
}

# Between the routed wires of the standard-cell area no box of a fixed grid
# fits, and the 800 um windows there stay below 25 % on Metal2 (MFil.h).
# On these layers the last pass therefore takes the free space as it is,
# opened to the minimum fill width of 1 um (MFil.a1) and cut by 0.42 um
# gaps (MFil.b) into pieces of at most 5 um (MFil.a2).
CARVED = ("Metal2", "Metal3")
CARVE_WIDTH = 1.0
CARVE_PITCH = 5.42
DRAWING_GRID = 0.005

# Activ and GatPoly fill lie side by side, 0.8 um apart, and never cross, so
# that they form no transistor. Their width is at most 5 um (AFil.a,
# GFil.a); their length is free.
FRONT_END_PASSES = [
    ([(ACTIV, 0.0, 0.0, 5.0, 10.0), (GATPOLY, 5.8, 0.2, 9.2, 9.8)], (10.0, 10.42)),
    ([(ACTIV, 0.0, 0.0, 2.0, 4.0), (GATPOLY, 2.8, 0.2, 4.0, 3.8)], (4.8, 4.42)),
    ([(ACTIV, 0.0, 0.0, 1.5, 1.5)], (1.92, 1.92)),
]
FRONT_END_PASS_SPACE = 0.8

TILE = 400.0


def tiled(layout, die, inputs, expression, pitch, phase, space, threads, setup=""):
    """Region of `expression`, in tiles whose edges fall on `phase` modulo `pitch`.

    Also returns the tile edges, widened by `space` on either side."""
    processor = pya.TilingProcessor()
    for name, source in inputs.items():
        processor.input(name, source)
    result = pya.Region()
    processor.output("result", result)
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_border(6.0, 6.0)
    size = [step * max(1, round(TILE / step)) for step in pitch]
    start = [offset - length * math.ceil((offset - low) / length)
             for offset, length, low in zip(phase, size, (die.left, die.bottom))]
    counts = [math.ceil((high - low) / length) for high, low, length in zip((die.right, die.top), start, size)]
    processor.tile_size(*size)
    processor.tile_origin(*start)
    processor.tiles(*counts)
    processor.queue(f"{setup}_output(result, {expression})")
    processor.execute("fill")

    seams = pya.Region()
    for number in range(1, counts[0]):
        x = start[0] + number * size[0]
        seams.insert(pya.DBox(x - space, die.bottom, x + space, die.top).to_itype(layout.dbu))
    for number in range(1, counts[1]):
        y = start[1] + number * size[1]
        seams.insert(pya.DBox(die.left, y - space, die.right, y + space).to_itype(layout.dbu))
    return result, seams


def place(layout, top, region, name, boxes, pitch, origin, space):
    """Fills `region` with a cell of `boxes` and returns the part left over."""
    scale = 1.0 / layout.dbu
    cell = layout.create_cell(name)
    for layer, left, bottom, right, upper in boxes:
        cell.shapes(layout.layer(layer, FILLER)).insert(pya.DBox(left, bottom, right, upper))
    footprint = cell.bbox()
    remaining = pya.Region()
    untouched = pya.Region()
    region.merged_semantics = False
    top.fill_region(region, cell.cell_index(), footprint,
                    pya.Vector(round(pitch[0] * scale), 0), pya.Vector(0, round(pitch[1] * scale)),
                    pya.Point(round(origin[0] * scale) + footprint.left, round(origin[1] * scale) + footprint.bottom),
                    remaining, pya.Vector(round(space * scale), round(space * scale)), untouched)
    placed = sum(parent.inst().size() for parent in cell.each_parent_inst())

    # fill_region hands back the polygons that took no cell at all apart
    # from what is left of the others. Both stay free for the next pass.
    return remaining + untouched, placed


def carve(layout, top, die, region, name, layer, pitch, phase, space, threads):
    """Fills `region` with pieces of itself and returns their number."""
    half = round(CARVE_WIDTH / 2 / layout.dbu)
    gap = round(space / layout.dbu)
    grid = round(DRAWING_GRID / layout.dbu)
    cuts = pya.Region()
    for number in range(math.ceil(max(die.width(), die.height()) / CARVE_PITCH) + 1):
        offset = number * CARVE_PITCH
        cuts.insert(pya.DBox(die.left + offset - space, die.bottom, die.left + offset, die.top).to_itype(layout.dbu))
        cuts.insert(pya.DBox(die.left, die.bottom + offset - space, die.right, die.bottom + offset).to_itype(layout.dbu))

    # On slanted edges the opening can reach beyond the free space, so the
    # pieces are clipped back to it. That and an opening that leaves two
    # pieces touching at a corner give width or space errors, which the
    # checks below find. Such pieces are dropped.
    #
    # The free space follows the 45-degree rings of the pad-ring corner
    # cells, and sizing puts those edges off the 5 nm drawing grid (rule
    # 3.1). A piece with slanted edges therefore loses the box around each
    # of them, widened to the grid, and is opened once more. What is left is
    # Manhattan with every vertex on the grid.
    setup = (f"var room = (free & _tile) - cuts; "
             f"var opened = ((free & _tile).sized(-{half}).sized({half}) - cuts).sized(-{half}).sized({half}) & room; "
             f"var slanted = opened.non_rectilinear; "
             f"var diagonals = slanted.edges.with_angle(0, true).with_angle(90, true).extents({grid}).snapped({grid}, {grid}); "
             f"var piece = opened.rectilinear + (slanted - diagonals).sized(-{half}).sized({half}); ")
    expression = f"piece.not_interacting(piece.width_check({2 * half}).polygons(1) + piece.space_check({gap}).polygons(1))"
    pieces, _ = tiled(layout, die, {"free": region, "cuts": cuts}, expression, pitch, phase, space, threads, setup)
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILLER)).insert(pieces)
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    return pieces.count()


def fill_passes(layout, top, die, label, inputs, expression, passes, origin_y, space, threads, carved=None):
    start = time.time()
    boxes, pitch = passes[0]
    left = min(box[1] for box in boxes)
    right = max(box[3] for box in boxes)
    bottom = min(box[2] for box in boxes) + origin_y
    upper = max(box[4] for box in boxes) + origin_y
    phase = ((left + right + pitch[0]) / 2, (bottom + upper + pitch[1]) / 2)
    region, seams = tiled(layout, die, inputs, expression, pitch, phase, space, threads)

    # The tile edges run through the gaps of the first pass, but what it
    # leaves is cut at them. Later passes keep off the edges, so that they
    # keep their space to the fill of the next tile.
    counts = []
    for number, (boxes, pitch) in enumerate(passes):
        if number > 0:
            region -= seams
        name = f"fill_{label.lower()}_{number + 1}"
        region, placed = place(layout, top, region, name, boxes, pitch, (0.0, origin_y if number == 0 else 0.0), space)
        counts.append(placed)

    # The pieces are made in the same tiles, whose edges the region keeps off
    if carved is not None:
        if len(passes) == 1:
            region -= seams
        name = f"fill_{label.lower()}_{len(passes) + 1}"
        counts.append(carve(layout, top, die, region, name, carved, passes[0][1], phase, space, threads))
    print(f"{label} fill: {' + '.join(str(count) for count in counts)} cells in {time.time() - start:.0f} s")


def shapes(layout, top, specs):
    """Every shape on the given layers, or an empty region when none of them exists."""
    layers = [layout.find_layer(*spec) for spec in specs]
    layers = [layer for layer in layers if layer is not None]
    if not layers:
        return pya.Region()
    return pya.RecursiveShapeIterator(layout, top, layers)


def fill(layout, top, seal, macros, row_origin, row_pitch, threads=4):
    dbu = layout.dbu
    die = top.dbbox()
    inner = pya.Region(seal.begin_shapes_rec(layout.layer(*EDGESEAL))).merged().holes()
    assert not inner.is_empty(), f"{seal.name} has no EdgeSeal ring"

    macro_boxes = pya.Region()
    cell_boxes = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in macros:
            macro_boxes.insert(instance.bbox())
        if instance.cell_index != seal.cell_index():
            cell_boxes.insert(instance.bbox())

    # Metal fill. Metal(n) fill keeps 0.42 um from Metal(n) and 1 um from
    # TRANS (MFil.c, MFil.d), top-metal fill 3 um and 4.9 um (TM1Fil.c,
    # TM1Fil.d and the same for TopMetal2). Top-metal fill keeps 3.05 um, as
    # in the kit's own fill script, which notes markers at exactly 3 um. The
    # SRAMs are solid on Metal1 to Metal4, so their outlines stand for their
    # shapes there, and the millions of shapes of their arrays are never read.
    for name, number in METALS.items():
        top_metal = name.startswith("TopMetal")
        space = 3.05 if top_metal else 0.42
        trans_space = 4.9 if top_metal else 1.0
        drawn = shapes(layout, top, [(number, purpose) for purpose in (0, 2, NOFILL, SLIT)] + [NOMETFILLER])
        inputs = {"drawn": drawn, "inner": inner, "trans": shapes(layout, top, [TRANS])}
        blocked = f"drawn.sized({round(space / dbu)}) + trans.sized({round(trans_space / dbu)})"
        if name in MACRO_METALS:
            drawn.unselect_cells(list(macros))
            inputs["macros"] = macro_boxes
            blocked += f" + macros.sized({round(space / dbu)})"
        passes = [([(number, *box) for box in boxes], (pitch_x, pitch_y or row_pitch))
                  for boxes, (pitch_x, pitch_y) in METAL_PASSES[name]]
        origin_y = row_origin if name == "Metal1" else 0.0
        fill_passes(layout, top, die, name, inputs, f"(inner & _tile) - ({blocked})", passes, origin_y, space, threads,
                    number if name in CARVED else None)

    # Activ and GatPoly fill, off every cell and 5 um inside the seal ring
    # (Seal.b)
    drawn = shapes(layout, top, FRONT_END)
    if isinstance(drawn, pya.RecursiveShapeIterator):
        drawn.max_depth = 0
    inputs = {"drawn": drawn, "inner": inner.sized(round(-5.0 / dbu)), "cells": cell_boxes}
    expression = f"(inner & _tile) - (drawn + cells).sized({round(FRONT_END_SPACE / dbu)})"
    fill_passes(layout, top, die, "Activ", inputs, expression, FRONT_END_PASSES, 0.0, FRONT_END_PASS_SPACE, threads)
