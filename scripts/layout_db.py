# Database reading and core areas shared by the layout checks
import os
import re
import sys

import odb

FILL = re.compile(r"sg13g2_(fill|decap)_")


def stop(check, text):
    print(f"FAIL  input          {text}")
    print(f"{check} check: FAIL (input)")
    sys.exit(2)


def open_block(check, path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        stop(check, f"{path} is missing or unreadable")
    # OpenDB aborts the whole process on a file that is not a database, so look at its header first
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            stop(check, f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        stop(check, f"{path} cannot be read: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(check, f"{path} holds no design")
    return db.getChip().getBlock()


def corners(polygon):
    """Vertices of a rectilinear polygon without the points that lie on a straight edge."""
    points = []
    for point in polygon.getPoints():
        if (point.x(), point.y()) not in points[-1:]:
            points.append((point.x(), point.y()))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    kept = []
    for i, (x, y) in enumerate(points):
        before, after = points[i - 1], points[(i + 1) % len(points)]
        if not (before[0] == x == after[0] or before[1] == y == after[1]):
            kept.append((x, y))
    return kept


def inside(x, y, vertices):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def core_areas(block, halo):
    """Areas in um2 of the core of a placed block, and its cell and fill area.

    Each piece of the core box counts once: as notch if it lies outside the
    core polygon or under a hard placement blockage, else as macro and halo,
    else as free core.
    """
    dbu = block.getDbUnitsPerMicron()
    box = block.getCoreArea()
    vertices = corners(block.getCoreAreaPolygon())
    margin = int(round(halo * dbu))
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    keepouts = []
    for inst in macros:
        outline = inst.getBBox()
        keepouts.append((outline.xMin() - margin, outline.yMin() - margin,
                         outline.xMax() + margin, outline.yMax() + margin))

    def cut(values, low, high):
        return sorted({min(max(v, low), high) for v in values})

    xs = cut([box.xMin(), box.xMax()] + [x for x, _ in vertices] + [b.xMin() for b in blockages]
             + [b.xMax() for b in blockages] + [k[0] for k in keepouts] + [k[2] for k in keepouts],
             box.xMin(), box.xMax())
    ys = cut([box.yMin(), box.yMax()] + [y for _, y in vertices] + [b.yMin() for b in blockages]
             + [b.yMax() for b in blockages] + [k[1] for k in keepouts] + [k[3] for k in keepouts],
             box.yMin(), box.yMax())
    notch = blocked = free = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            piece = (x1 - x0) * (y1 - y0)
            if not inside(x, y, vertices) or any(b.xMin() < x < b.xMax() and b.yMin() < y < b.yMax() for b in blockages):
                notch += piece
            elif any(k[0] < x < k[2] and k[1] < y < k[3] for k in keepouts):
                blocked += piece
            else:
                free += piece

    cells = fill = 0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE"):
            continue
        area = master.getWidth() * master.getHeight()
        if master.getType() == "CORE_SPACER" or FILL.match(master.getName()):
            fill += area
        else:
            cells += area
            count += 1

    square = dbu * dbu
    return {
        "box": box.dx() * box.dy() / square,
        "notch": notch / square,
        "core": (box.dx() * box.dy() - notch) / square,
        "macros": len(macros),
        "blocked": blocked / square,
        "free": free / square,
        "cells": cells / square,
        "cell_count": count,
        "fill": fill / square,
    }
