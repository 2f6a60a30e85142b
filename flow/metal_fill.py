# Density fill of the chip GDS

import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

# GDS layers of the kit: drawing is datatype 0, pins 2, filler 22, no-fill 23 and nSD:block 21
ACTIV = 1
GATPOLY = 5
CONT = 6
TRANS = 26
NWELL = 31
PSD = 14
NSD = 7
SALBLOCK = 28
NBULAY = 32
EDGESEAL = 39
NO_METAL_FILL = 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22
NOFILL = 23

# Metal squares as side, pitch and space to other metal of the layer, in microns. The spaces keep
# a margin over the kit's filler rules (0.42 um on Metal1 to Metal5, 3 um on the top metals).
METAL_FILL = {"Metal1": (2.6, 3.4, 0.45), "Metal2": (2.6, 3.4, 0.45), "Metal3": (2.6, 3.4, 0.45),
              "Metal4": (2.6, 3.4, 0.45), "Metal5": (2.6, 3.4, 0.45),
              "TopMetal1": (6.0, 10.0, 3.5), "TopMetal2": (6.0, 10.0, 3.5)}

# small metal squares for the gaps between wires, side and pitch
SMALL_FILL = (1.0, 1.6)

# Metal2 and Metal3 are filled in the core's middle beyond what squares reach: after the large
# squares, what is left is cut into pieces of at most 4 um, 0.6 um apart, and each piece gives its
# largest rectangle of at least the kit's 1 um filler width and 1 um2. The squares alone left these
# layers at 19% to 25% in the kit's 800 um windows there. Whole pieces, with their jogs and slopes,
# broke the kit's filler width and space rules.
CUT_LAYERS = ("Metal2", "Metal3")
CUT_FILL = (4.0, 4.6)
CUT_MIN_WIDTH = 1.0
CUT_MIN_AREA = 1.0
CUT_SPACE = 0.45

# Activ squares of 3.4 um at a pitch of 4.6 um, each with a GatPoly filler strip across it that
# overhangs the square's two sides by 0.19 um, over the kit's 0.18 um end cap (GFil.j), and leaves
# 0.82 um to the next strip, over the kit's 0.8 um filler space. The squares keep 1.3 um from Activ,
# GatPoly, contacts, pSD, nSD:block, SalBlock, n-well and buried layer edges and transistor markers,
# which keeps each strip the kit's 1.1 um from them. The kit's Activ density rule (35%) needs the
# squares outside every cell.
ACTIV_SIDE = 3.4
ACTIV_PITCH = 4.6
GATPOLY_STRIP = (-0.19, 0.4, 3.59, 3.0)
ACTIV_KEEP = 1.3

# Tiles are filled apart, 8 at a time. Metal fill keeps half its space to other metal inside each
# tile edge, because the tiles do not see each other's fill. Without it, squares and pieces of two
# tiles came closer than the kit's filler space or merged past its 5 um filler size. The keep-out
# is filled like the rest of the die, since the density rules hold there too.
TILE = 200.0
WORKERS = 8

# global densities of the kit's rules: lowest and highest share of the die
LIMITS = {"Activ": (0.35, 0.55), "GatPoly": (0.15, 1.0), "Metal1": (0.35, 0.60), "Metal2": (0.35, 0.60),
          "Metal3": (0.35, 0.60), "Metal4": (0.35, 0.60), "Metal5": (0.35, 0.60),
          "TopMetal1": (0.25, 0.70), "TopMetal2": (0.25, 0.70)}
NUMBERS = dict(METALS, Activ=ACTIV, GatPoly=GATPOLY)

state = {}


def message(text):
    print(f"metal_fill: {text}", flush=True)


def read_die(path):
    """Die box of the DEF, in microns."""
    units = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA") and units is not None:
            return [int(value) / units for value in re.findall(r"-?\d+", line)][:4]
    sys.exit(f"metal_fill: FAIL: no UNITS or DIEAREA in {path}")


def start_worker(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    seal = db.Region(top.begin_shapes_rec(layout.layer(EDGESEAL, 0)))
    seal.merge()
    state.update(layout=layout, top=top, dbu=layout.dbu,
                 inside=seal.holes() - seal.sized(round(5.0 / layout.dbu)))


def shapes_near(number, datatypes, box):
    region = db.Region()
    for datatype in datatypes:
        index = state["layout"].find_layer(number, datatype)
        if index is not None:
            region.insert(state["top"].begin_shapes_rec_touching(index, box))
    return region & db.Region(box)


def squares_inside(free, tile, side, pitch):
    """Lower left corners of the squares on the die's pitch grid that lie wholly in the region."""
    grid = db.Region()
    x = -(-tile.left // pitch) * pitch
    while x + side <= tile.right:
        y = -(-tile.bottom // pitch) * pitch
        while y + side <= tile.top:
            grid.insert(db.Box(x, y, x + side, y + side))
            y += pitch
        x += pitch
    return [(polygon.bbox().left, polygon.bbox().bottom) for polygon in grid.inside(free).each()]


def cut_pieces(free, tile):
    """Largest rectangle of each piece that a grid of gaps cuts from the free region."""
    dbu = state["dbu"]
    cell, pitch = [round(value / dbu) for value in CUT_FILL]
    grid = db.Region()
    x = -(-tile.left // pitch) * pitch
    while x < tile.right:
        y = -(-tile.bottom // pitch) * pitch
        while y < tile.top:
            grid.insert(db.Box(x, y, x + cell, y + cell))
            y += pitch
        x += pitch
    width = round(CUT_MIN_WIDTH / dbu)
    area = round(CUT_MIN_AREA / dbu / dbu)
    pieces = []
    for polygon in (free & grid & db.Region(tile)).each():
        best = None
        for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
            for part in polygon.decompose_trapezoids(mode):
                box = part.bbox()
                if part.area() != box.area() or min(box.width(), box.height()) < width:
                    continue
                if best is None or box.area() > best.area():
                    best = box
        if best is None:
            continue

        # pull the piece in to the 5 nm drawing grid, since edges of the free region need not lie on it
        step = round(0.005 / dbu)
        best = db.Box(-(-best.left // step) * step, -(-best.bottom // step) * step,
                      best.right // step * step, best.top // step * step)
        if min(best.width(), best.height()) >= width and best.area() >= area:
            pieces.append(best)

    # Drop the rare pairs that two parts of one cell leave closer than the filler space, where the
    # free region narrows to a slit between two corners.
    region = db.Region(pieces)
    close = region.space_check(round(CUT_SPACE / dbu)).polygons()
    return [polygon.to_s() for polygon in region.not_interacting(close).each()]


def fill_tile(tile_coordinates):
    dbu = state["dbu"]
    tile = db.Box(*tile_coordinates)
    near = tile.enlarged(round(5.0 / dbu), round(5.0 / dbu))
    inside = state["inside"] & db.Region(tile)
    result = {"squares": {}, "pieces": {}, "drawn": {}}
    for name, number in NUMBERS.items():
        result["drawn"][name] = shapes_near(number, [0], tile).merged().area()
    if inside.is_empty():
        return result

    # Activ fill keeps out of every cell, metal fill out of the SRAMs and the kit's no-fill marks
    cells = db.Region()
    blocks = shapes_near(NO_METAL_FILL, [0], near) + shapes_near(TRANS, [0], near).sized(round(1.0 / dbu))
    for instance in state["top"].each_overlapping_inst(near):
        if instance.cell.name.startswith("sealring"):
            continue
        cells.insert(instance.bbox())
        if instance.cell.name.startswith("RM_IHPSG13"):
            blocks.insert(instance.bbox())

    # Activ with GatPoly, kept out of the cells by more than the strip's overhang, and from the
    # cells' own fill as from their drawn shapes
    keep = round(ACTIV_KEEP / dbu)
    wells = shapes_near(NWELL, [0], near) + shapes_near(NBULAY, [0], near)
    blocked = (cells.sized(round(0.2 / dbu))
               + shapes_near(ACTIV, [0, 2, FILLER, NOFILL], near).sized(keep)
               + shapes_near(GATPOLY, [0, 2, FILLER, NOFILL], near).sized(keep)
               + shapes_near(CONT, [0], near).sized(keep)
               + shapes_near(TRANS, [0], near).sized(keep)
               + shapes_near(PSD, [0], near).sized(keep)
               + shapes_near(NSD, [21], near).sized(keep)
               + shapes_near(SALBLOCK, [0], near).sized(keep)
               + (wells.sized(keep) - wells.sized(-keep)))
    result["squares"]["Activ"] = squares_inside(inside - blocked, tile, round(ACTIV_SIDE / dbu),
                                                round(ACTIV_PITCH / dbu))

    # metals, then smaller squares in the gaps that the large ones leave on Metal1 to Metal5
    for name, number in METALS.items():
        side, pitch, space = METAL_FILL[name]
        edge = round(space / 2 / dbu)
        free = (inside & db.Region(tile.enlarged(-edge, -edge))) - blocks
        free -= shapes_near(number, [0, 2, NOFILL], near).sized(round(space / dbu))
        large = squares_inside(free, tile, round(side / dbu), round(pitch / dbu))
        result["squares"][name] = large
        if name.startswith("Top"):
            continue
        taken = db.Region([db.Box(x, y, x + round(side / dbu), y + round(side / dbu)) for x, y in large])
        if name in CUT_LAYERS:
            free -= taken.sized(round((pitch - side) / dbu))
            result["pieces"][name] = cut_pieces(free, tile)
            continue
        free -= taken.sized(round((pitch - side) / dbu))
        small_side, small_pitch = SMALL_FILL
        small = squares_inside(free, tile, round(small_side / dbu), round(small_pitch / dbu))
        result["squares"][name + " small"] = small
    return result


def main():
    parser = argparse.ArgumentParser(description="fill the chip GDS to the kit's density rules")
    parser.add_argument("--input", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="sibillini_chip")
    options = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(options.input)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"metal_fill: FAIL: no cell {options.top} in {options.input}")
    if layout.find_layer(EDGESEAL, 0) is None:
        sys.exit("metal_fill: FAIL: no seal ring (EdgeSeal) in the input")
    dbu = layout.dbu
    die_box = db.Box(*[round(value / dbu) for value in read_die(options.def_file)])
    message(f"die {die_box.width() * dbu:.1f} um, {options.input}")

    # fill the tiles in parallel
    step = round(TILE / dbu)
    tiles = [(x, y, min(x + step, die_box.right), min(y + step, die_box.top))
             for x in range(die_box.left, die_box.right, step) for y in range(die_box.bottom, die_box.top, step)]
    with multiprocessing.Pool(WORKERS, start_worker, (options.input, options.top)) as pool:
        results = pool.map(fill_tile, tiles, chunksize=1)
    message(f"{len(tiles)} tiles of {TILE:g} um filled in {time.time() - start:.0f} s")

    # fill cells, one per layer
    activ_side = round(ACTIV_SIDE / dbu)
    shapes = {"Activ": [(ACTIV, db.Box(0, 0, activ_side, activ_side)),
                        (GATPOLY, db.Box(*[round(value / dbu) for value in GATPOLY_STRIP]))]}
    for name, number in METALS.items():
        side = round(METAL_FILL[name][0] / dbu)
        shapes[name] = [(number, db.Box(0, 0, side, side))]
        if not name.startswith("Top"):
            side = round(SMALL_FILL[0] / dbu)
            shapes[name + " small"] = [(number, db.Box(0, 0, side, side))]
    added = {name: 0.0 for name in NUMBERS}
    for name, cell_shapes in shapes.items():
        corners = [corner for result in results for corner in result["squares"].get(name, [])]
        count = len(corners)
        if count == 0:
            continue
        cell = layout.create_cell(f"sibillini_fill_{name.lower().replace(' ', '_')}")
        for number, box in cell_shapes:
            cell.shapes(layout.layer(number, FILLER)).insert(box)
        for x, y in corners:
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y))))
        for number, box in cell_shapes:
            added[{value: key for key, value in NUMBERS.items()}[number]] += count * box.area()
        message(f"{name}: {count} squares")

    # pieces of the cut layers, drawn in the top cell
    for name in CUT_LAYERS:
        layer = layout.layer(METALS[name], FILLER)
        count = 0
        for result in results:
            for text in result["pieces"].get(name, []):
                polygon = db.Polygon.from_s(text)
                top.shapes(layer).insert(polygon)
                added[name] += polygon.area()
                count += 1
        message(f"{name} pieces: {count}")

    # Judge global density over the die, drawn shapes and fill, as the kit's rules do.
    die_area = die_box.area()
    failures = []
    message(f"{'layer':<10} {'drawn %':>8} {'with fill %':>12}")
    for name in NUMBERS:
        drawn = sum(result["drawn"][name] for result in results)
        density = (drawn + added[name]) / die_area
        message(f"{name:<10} {100 * drawn / die_area:>8.1f} {100 * density:>12.1f}")
        low, high = LIMITS[name]
        if not low <= density <= high:
            failures.append(f"{name} density {100 * density:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")

    layout.write(options.output)
    message(f"wrote {options.output} in {time.time() - start:.0f} s")
    for failure in failures:
        message(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
