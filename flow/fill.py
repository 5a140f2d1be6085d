#!/usr/bin/env python3
import argparse
import multiprocessing
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
PIN_DATATYPE = 2
NO_METAL_FILL = (160, 0)
DEVICE_LAYERS = [(1, 0), (5, 0), (31, 0)]      # Activ, GatPoly, NWell

# FILL PLAN
# Tiles are (width, height) in um, tried largest first. The gap between tiles and the clearance to
# drawn shapes follow the kit's fill rules (AFil, GFil, MFil, TM1Fil) with margin. Metal2 to Metal5
# fill keeps 1.0 um from wires, more than the rules' 0.42, so that a signal wire next to fill gains
# little coupling. Metal1 carries no signal wires, only the cells' own shapes and the rails, and keeps
# 0.45 um. TopMetal2 is the chip grid's layer, so it gets no tiles and is only measured.
PLAN = [
    {"name": "Activ", "layer": 1, "tiles": [(5.0, 5.0), (2.4, 2.4), (1.2, 1.2)], "gap": 1.0,
     "device": True, "over_macros": False},
    {"name": "GatPoly", "layer": 5, "tiles": [(2.4, 2.4), (1.0, 1.0)], "gap": 0.8,
     "device": True, "over_macros": False},
    {"name": "Metal1", "layer": 8, "tiles": [(3.0, 2.0), (2.0, 1.2), (1.2, 1.2)], "gap": 0.6,
     "clearance": 0.45, "over_macros": False},
    {"name": "Metal2", "layer": 10, "tiles": [(3.0, 3.0), (1.6, 1.6), (1.0, 1.0)], "gap": 0.6,
     "clearance": 1.0, "over_macros": False},
    {"name": "Metal3", "layer": 30, "tiles": [(3.0, 3.0), (1.6, 1.6), (1.0, 1.0)], "gap": 0.6,
     "clearance": 1.0, "over_macros": False},
    {"name": "Metal4", "layer": 50, "tiles": [(3.0, 3.0), (1.6, 1.6), (1.0, 1.0)], "gap": 0.6,
     "clearance": 1.0, "over_macros": False},
    {"name": "Metal5", "layer": 67, "tiles": [(3.0, 3.0), (1.6, 1.6), (1.0, 1.0)], "gap": 0.6,
     "clearance": 1.0, "over_macros": True},
    {"name": "TopMetal1", "layer": 126, "tiles": [(6.0, 6.0), (5.0, 5.0)], "gap": 3.0,
     "clearance": 3.0, "over_macros": True},
    {"name": "TopMetal2", "layer": 134, "tiles": [], "gap": 3.0, "clearance": 3.0, "over_macros": True},
]

# The density rules count these datatypes with the fill, and the 800 um windows of the window rules
# step by 400 um from the lower left, with a last window flush with the far edge.
DENSITY_DATATYPES = {1: (0, 20)}
WINDOW = 800.0
WINDOW_STEP = 400.0

# Activ and GatPoly fill keep 1.1 um from every cell's outline, which covers the rules to the cells'
# Activ, GatPoly, Cont and NWell (1.1, 1.1 and 1.0 um), so the cells' own shapes need not be read.
DEVICE_CLEARANCE = 1.1
GATPOLY_TO_ACTIV = 1.1

# No fill within 2 um of the die edge, the keep-out that the chip keeps too. The block's pins keep a
# further 2 um on their own layer.
EDGE_KEEPOUT = 2.0
PIN_KEEPOUT = 2.0

# The die is filled in square tiles side by side. A fill shape stays half a gap inside its tile, so
# shapes of neighbouring tiles never come closer than the gap.
TILE = 250.0
HALO = 10.0
MACRO_AREA = 100.0 * 100.0

parser = argparse.ArgumentParser(description="Draw Activ, GatPoly and metal fill into the block's top cell.")
parser.add_argument("--gds", required=True, help="routed GDS without fill")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, help="GDS with fill")
parser.add_argument("--shapes", required=True, help="metal fill rectangles, one a line, for extraction")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = None
top = None


def um(value):
    return int(round(value / layout.dbu))


def open_layout():
    global layout, top
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)


def shapes_in(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec_overlapping(index, box))
    return region & db.Region(box)


# The block's own pins, not the cells' pins inside their layouts.
def pins_in(layer, box):
    index = layout.find_layer(layer, PIN_DATATYPE)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_overlapping(index, box)
    shapes.max_depth = 0
    return db.Region(shapes) & db.Region(box)


def fill_tiles(region, tiles, gap):
    work = db.Layout()
    work.dbu = layout.dbu
    holder = work.create_cell("FILL")
    target = work.layer(1, 0)
    remaining = region.merged()
    for width, height in tiles:
        if remaining.is_empty():
            break
        tile = work.create_cell(f"TILE_{width}x{height}")
        box = db.Box(0, 0, um(width), um(height))
        tile.shapes(target).insert(box)
        left = db.Region()
        holder.fill_region_multi(remaining, tile.cell_index(), box, db.Vector(um(width + gap), 0),
                                 db.Vector(0, um(height + gap)), db.Vector(um(gap), um(gap)), left)
        remaining = left
    placed = db.Region()
    placed.insert(holder.begin_shapes_rec(target))
    return placed


def density_windows(die_box):
    size = um(WINDOW)
    step = um(WINDOW_STEP)
    xs = sorted(set(list(range(die_box.left, die_box.right - size + 1, step)) + [die_box.right - size]))
    ys = sorted(set(list(range(die_box.bottom, die_box.top - size + 1, step)) + [die_box.top - size]))
    return [db.Box(x, y, x + size, y + size) for x in xs for y in ys]


# FILL ONE TILE
def fill_tile(corners):
    tile_box = db.Box(*corners)
    die_box = top.bbox()
    search = tile_box.enlarged(um(HALO), um(HALO))
    core = db.Region(die_box.enlarged(-um(EDGE_KEEPOUT), -um(EDGE_KEEPOUT))) & db.Region(search)

    cells = db.Region()
    macros = db.Region()
    device_indexes = [layout.find_layer(*layer) for layer in DEVICE_LAYERS]
    for instance in top.each_overlapping_inst(search):
        cell = instance.cell
        if not any(index is not None and not cell.bbox_per_layer(index).empty() for index in device_indexes):
            continue
        cells.insert(instance.bbox())
        if instance.bbox().area() > um(1) * um(1) * MACRO_AREA:
            macros.insert(instance.bbox())
    no_metal_fill = shapes_in(*NO_METAL_FILL, search)

    results = {}
    activ_fill = db.Region()
    for entry in PLAN:
        layer = entry["layer"]
        drawn = shapes_in(layer, 0, search) + shapes_in(layer, PIN_DATATYPE, search)
        allowed = core - shapes_in(layer, NO_FILL_DATATYPE, search)

        # DEVICE LAYERS
        if entry.get("device"):
            allowed -= cells.sized(um(DEVICE_CLEARANCE))
            if entry["name"] == "GatPoly":
                allowed -= activ_fill.sized(um(GATPOLY_TO_ACTIV))

        # METAL LAYERS
        else:
            allowed -= drawn.sized(um(entry["clearance"]))
            allowed -= no_metal_fill
            allowed -= pins_in(layer, search).sized(um(PIN_KEEPOUT))
            if not entry["over_macros"]:
                allowed -= macros.sized(um(entry["clearance"]))

        half_gap = um(entry["gap"]) // 2
        allowed &= db.Region(tile_box.enlarged(-half_gap, -half_gap))
        fill = fill_tiles(allowed, entry["tiles"], entry["gap"])

        # SPACING
        # Pieces filled with different pattern origins can meet corner to corner closer than the gap.
        # Both shapes of such a pair are dropped, and a pair still too close stops the run.
        close = fill.space_check(um(entry["gap"]), False, db.Metrics.Euclidian)
        if not close.is_empty():
            fill -= fill.interacting(close.polygons(1))
            if not fill.space_check(um(entry["gap"]), False, db.Metrics.Euclidian).is_empty():
                raise RuntimeError(f"{entry['name']} fill closer than {entry['gap']} um in tile {corners}")
        if entry["name"] == "Activ":
            activ_fill = fill
        boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in fill.each())]

        # DENSITY
        # Fill keeps its clearance, so drawn and fill areas add up. Each window gets the part of it
        # that lies in this tile.
        counted = db.Region()
        for datatype in DENSITY_DATATYPES.get(layer, (0,)):
            counted += shapes_in(layer, datatype, tile_box)
        counted.merge()
        areas = {"tile": (counted.area(), fill.area())}
        for number, window in enumerate(density_windows(die_box)):
            piece = window & tile_box
            if not piece.empty() and piece.area() > 0:
                area = db.Region(piece)
                areas[number] = ((counted & area).area(), (fill & area).area())
        results[entry["name"]] = (boxes, areas)
    return results


# TILES IN PARALLEL
start = time.time()
open_layout()
if top is None:
    sys.exit(f"fill: no top cell {args.top} in {args.gds}")
for entry in PLAN:
    index = layout.find_layer(entry["layer"], FILL_DATATYPE)
    if index is not None and not top.bbox_per_layer(index).empty():
        sys.exit(f"fill: {args.gds} already holds {entry['name']} fill")

die = top.bbox()
tiles = []
for x in range(die.left, die.right, um(TILE)):
    for y in range(die.bottom, die.top, um(TILE)):
        tiles.append((x, y, min(x + um(TILE), die.right), min(y + um(TILE), die.top)))

with multiprocessing.Pool(args.threads, initializer=open_layout) as pool:
    parts = pool.map(fill_tile, tiles, chunksize=1)
print(f"fill: {len(tiles)} tiles on {args.threads} processes, {time.time() - start:.0f} s", flush=True)

# WRITE
windows = density_windows(die)
totals = {}
with open(args.shapes, "w") as shape_file:
    for entry in PLAN:
        name = entry["name"]
        target = top.shapes(layout.layer(entry["layer"], FILL_DATATYPE))
        count = 0
        sums = {}
        for part in parts:
            boxes, areas = part[name]
            for box in boxes:
                target.insert(db.Box(*box))
                if not entry.get("device"):
                    shape_file.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
            count += len(boxes)
            for key, (drawn, filled) in areas.items():
                before = sums.get(key, (0, 0))
                sums[key] = (before[0] + drawn, before[1] + filled)
        if sorted(key for key in sums if key != "tile") != list(range(len(windows))):
            sys.exit(f"fill: the tiles do not cover every density window of {name}")
        totals[name] = (count, sums)
layout.write(args.out)

# REPORT
def window_row(sums, pick):
    density, number = pick(((sums[number][0] + sums[number][1]) / windows[number].area(), number)
                           for number in range(len(windows)))
    corner = windows[number]
    return f"{density * 100:.2f}%", f"{corner.left * layout.dbu:.0f}, {corner.bottom * layout.dbu:.0f}"


die_area = die.area()
rows = []
for entry in PLAN:
    count, sums = totals[entry["name"]]
    drawn, filled = sums["tile"]
    lowest, lowest_at = window_row(sums, min)
    highest, _ = window_row(sums, max)
    rows.append((entry["name"], str(count), f"{filled * layout.dbu ** 2:.0f}", f"{drawn / die_area * 100:.2f}%",
                 f"{(drawn + filled) / die_area * 100:.2f}%", lowest, lowest_at, highest))
header = ("Layer", "Fill shapes", "Fill (um2)", "Die, drawn", "Die, with fill", "Lowest window", "At (um)",
          "Highest window")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
with open(args.report, "w") as out:
    out.write(f".. Generated by flow/fill.py from {args.gds}.\n\n")
    out.write(rule + "\n" + " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")
print(open(args.report).read())
print(f"fill: done in {time.time() - start:.0f} s")
