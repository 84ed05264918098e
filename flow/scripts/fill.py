import re
import sys
import time

import pya

started = time.time()


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


for name in ("input", "output", "def_file"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
threads = int(globals().get("threads", 4))


def log(message):
    print(f"[{time.time() - started:4.0f} s] {message}", flush=True)


layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype, cell=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    if cell is not None:
        return pya.Region(cell.shapes(index))
    return pya.Region(top.begin_shapes_rec(index))


# SEAL RING
# Fill stays 5 um inside the seal ring's inner edge (Seal.b asks 4.9 um of Activ).
interior = pya.Region()
for polygon in shapes(39, 0).merged().each():
    for hole in range(polygon.holes()):
        interior.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if interior.is_empty():
    fail(f"no seal ring (EdgeSeal 39/0) in {input}")
chip = interior.sized(-um(5.0))
die = shapes(39, 4).bbox()
if die.empty():
    die = top.bbox()
die_area = die.area() * dbu * dbu

# BLOCKAGES
# Every blockage of the final DEF stays empty, the notch above all. Placement blockages keep out the Activ
# and GatPoly fill, and a routing blockage the fill of its own layer.
with open(def_file) as stream:
    text = stream.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
section = re.search(r"^BLOCKAGES\b(.*?)^END BLOCKAGES", text, re.M | re.S)
del text
blocked = {}
for entry in section.group(1).split(";") if section else []:
    kind = re.search(r"-\s+(?:LAYER\s+(\S+)|(PLACEMENT))", entry)
    if kind is None:
        continue
    region = blocked.setdefault(kind.group(1) or "PLACEMENT", pya.Region())
    for corners in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
        x1, y1, x2, y2 = [um(int(value) / units) for value in corners]
        region.insert(pya.Box(x1, y1, x2, y2))
    for points in re.findall(r"POLYGON((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry):
        pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)
        region.insert(pya.Polygon([pya.Point(um(int(x) / units), um(int(y) / units)) for x, y in pairs]))
if not blocked:
    fail(f"no blockage in {def_file}, so the notch would be filled")
for name, region in sorted(blocked.items()):
    log(f"blockage {name}: {region.area() * dbu * dbu:.0f} um2")


# FILL CELLS
# A fill cell's footprint is its pitch, and its shapes keep half the fill-to-fill space from the footprint's
# edge. Footprints may abut, and a footprint must lie inside the area cleared of keep-outs.
fill_cells = []


def fill_cell(name, width, height, boxes):
    cell = layout.create_cell(name)
    fill_cells.append(cell)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))
    return cell, pya.Box(0, 0, um(width), um(height))


def container(name):
    cell = layout.create_cell(name)
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    return cell


# The area is snapped to the 5 nm drawing grid first, because a cell placed to suit a polygon takes its
# origin from the polygon's corners, and sizing a slanted edge leaves corners off the grid. The area left
# for the next, smaller cell is both the rest of each polygon and the polygons that took none.
def fill(target, region, cell, footprint, origin=None):
    region = region.snapped(um(0.005), um(0.005))
    rest = pya.Region()
    untouched = pya.Region()
    target.fill_region(region, cell.cell_index(), footprint,
                       pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                       origin, rest, pya.Vector(0, 0), untouched)
    return rest + untouched


def report(name, target, layer):
    index = layout.layer(layer, 22)
    area = pya.Region(target.shapes(index)).area()
    for instance in target.each_inst():
        area += instance.cell_inst.size() * pya.Region(instance.cell.shapes(index)).area()
    log(f"{name} fill: {100.0 * area * dbu * dbu / die_area:.2f}% of the die")


# BINS AND WINDOWS
bin_size = 100.0
bin_area = um(bin_size) ** 2
scratch = layout.create_cell("fill_scratch")
origin = pya.Point(die.left, die.bottom)


class Bins(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        if isinstance(value, pya.Region):
            self.values[(ix, iy)] = value & pya.Region(tile) if clip else value.dup()
        else:
            self.values[(ix, iy)] = self.values.get((ix, iy), 0.0) + value


def coverage(specs):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(bin_size, bin_size)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    terms = []
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"layer{layer}_{datatype}", layout, top.cell_index(), index)
            terms.append(f"layer{layer}_{datatype}")
    if not terms:
        return {}
    covered = Bins()
    processor.output("covered", covered)
    processor.queue(f"_output(covered, (({' + '.join(terms)}) & _tile).area)")
    processor.execute(f"coverage of {specs}")
    return covered.values


# Fill cells go to the scratch cell first, so that each bin's sites can be counted before its square is
# chosen. A site belongs to the bin that holds its centre.
def sites(region, cell, footprint, origin=None):
    rest = fill(scratch, region, cell, footprint, origin)
    placed = {}
    for instance in scratch.each_inst():
        for placement in instance.cell_inst.each_trans():
            placed.setdefault(bin_of(placement * footprint.center()), []).append(placement)
    scratch.clear_insts()
    return rest, placed


def emit(target, cell, transformations):
    for placement in transformations:
        target.insert(pya.CellInstArray(cell.cell_index(), placement))


def bin_of(point):
    return ((point.x - die.left) // um(bin_size), (point.y - die.bottom) // um(bin_size))


def bin_box(key_bin):
    left = die.left + key_bin[0] * um(bin_size)
    bottom = die.bottom + key_bin[1] * um(bin_size)
    return pya.Box(left, bottom, left + um(bin_size), bottom + um(bin_size)) & die


# DENSITY WINDOWS
# The kit's density deck steps 800 um windows by 400 um from the die's lower-left corner and adds a last
# row and column that end on the die's upper and right edges. A window's density is estimated from its
# bins, each counted by the share of its area that lies in the window.
def window_starts(low, high):
    starts = list(range(low, max(high - um(800.0), low) + 1, um(400.0)))
    if starts[-1] + um(800.0) < high:
        starts.append(high - um(800.0))
    return starts


windows = []
for x in window_starts(die.left, die.right):
    for y in window_starts(die.bottom, die.top):
        window = pya.Box(x, y, x + um(800.0), y + um(800.0)) & die
        shares = {}
        first = bin_of(window.p1)
        last = bin_of(window.p2 - pya.Vector(1, 1))
        for ix in range(first[0], last[0] + 1):
            for iy in range(first[1], last[1] + 1):
                box = bin_box((ix, iy))
                shares[(ix, iy)] = (box & window).area() / box.area()
        windows.append((window, shares))


def densities(covered):
    results = []
    for window, shares in windows:
        area = sum(share * covered.get(key_bin, 0.0) for key_bin, share in shares.items())
        results.append((window, shares, area / window.area()))
    return results


dense_goal = 0.28


def summary(name, covered):
    results = densities(covered)
    low = min(results, key=lambda result: result[2])
    high = max(results, key=lambda result: result[2])
    total = sum(covered.values()) / die.area()
    log(f"{name} estimate: {100.0 * total:.1f}% of the die, windows {100.0 * low[2]:.1f}% at "
        f"({low[0].left * dbu:.0f}, {low[0].bottom * dbu:.0f}) to {100.0 * high[2]:.1f}% at "
        f"({high[0].left * dbu:.0f}, {high[0].bottom * dbu:.0f})")


# ACTIV AND GATPOLY
# One cell carries both: GatPoly fill across an Activ fill square, 0.2 um beyond it at each end (GFil.j),
# leaving 0.5 um of Activ on either side. A smaller cell takes the narrow strips. Neither layer can reach
# its density with less, so both fill wherever they fit.
# Fill keeps 1.1 um from the outline of every cell with front-end layers, which covers every spacing of
# AFil and GFil to the cell's shapes, and 1.5 um from a cell with PWell:block (AFil.i). The rows are full
# of cells and fill cells.
front_end = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (32, 0)]
front_end_indexes = [index for index in (layout.find_layer(*spec) for spec in front_end) if index is not None]
seal_index = layout.find_layer(39, 0)
well_block_index = layout.find_layer(46, 21)
sram_index = layout.find_layer(25, 0)
margins = {}
outlines = {1.1: pya.Region(), 1.5: pya.Region()}
memories = []
for instance in top.each_inst():
    cell_index = instance.cell_index
    if cell_index not in margins:
        cell = instance.cell
        margins[cell_index] = None
        if seal_index is not None and not cell.bbox_per_layer(seal_index).empty():
            pass
        elif well_block_index is not None and not cell.bbox_per_layer(well_block_index).empty():
            margins[cell_index] = 1.5
        elif any(not cell.bbox_per_layer(index).empty() for index in front_end_indexes):
            margins[cell_index] = 1.1
    if margins[cell_index] is not None:
        outlines[margins[cell_index]].insert(instance.bbox())
    if sram_index is not None and not instance.cell.bbox_per_layer(sram_index).empty():
        memories.append((instance.bbox(), instance.cell))

area = chip - blocked.get("PLACEMENT", pya.Region())
for margin, region in outlines.items():
    area -= region.sized(um(margin))
area -= (shapes(9, 0) & shapes(41, 0)).sized(um(11.2))  # Pad.d1R, from the pad opening
area -= shapes(26, 0).sized(um(1.1))                   # AFil.e, GFil.f
area -= shapes(1, 23) + shapes(5, 23)

# Shapes drawn in the top cell itself are kept out by their own rules.
for (layer, datatype), distance in [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((7, 21), 1.1),
                                    ((14, 0), 1.1), ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1),
                                    ((46, 21), 1.5), ((1, 22), 1.2), ((5, 22), 1.2)]:
    area -= shapes(layer, datatype, top).sized(um(distance))
log(f"Activ and GatPoly fill area {area.area() * dbu * dbu:.0f} um2")

front_end_fill = container("fill_activ_gatpoly")
large = fill_cell("fill_activ_large", 5.8, 5.8, [((1, 22), (0.6, 0.5, 5.2, 5.3)),
                                                  ((5, 22), (0.4, 1.0, 5.4, 4.8))])
small = fill_cell("fill_activ_small", 3.2, 3.2, [((1, 22), (0.6, 0.6, 2.6, 2.6)),
                                                  ((5, 22), (0.4, 1.1, 2.8, 2.1))])
rest, large_sites = sites(area, *large)
rest, small_sites = sites(rest, *small)
activ = coverage([(1, 0), (1, 20), (1, 22)])
activ_index = layout.layer(1, 22)
for (cell, _), placed in [(large, large_sites), (small, small_sites)]:
    cell_area = pya.Region(cell.shapes(activ_index)).area()
    for key_bin, transformations in placed.items():
        activ[key_bin] = activ.get(key_bin, 0.0) + len(transformations) * cell_area
summary("Activ normal fill", activ)

# In a bin of a window under 28%, denser cells take the place of the large one. Their Activ blocks are
# 0.42 um apart (AFil.b), and GatPoly crosses every other one, since a strip over each would need 0.8 um
# between the strips (GFil.c). The packed cell takes the strips too narrow for a pair. Their area keeps
# 0.1 um more from the cells, because their Activ lies closer to the footprint's edge and must stay 1 um
# from the cells' NWell (AFil.d).
dense = set()
for window, shares, density in densities(activ):
    if density < dense_goal:
        dense.update(shares)
dense_area = pya.Region()
kept = pya.Region()
for (cell, footprint), placed in [(large, large_sites), (small, small_sites)]:
    for key_bin, transformations in placed.items():
        if key_bin in dense:
            activ[key_bin] -= len(transformations) * pya.Region(cell.shapes(activ_index)).area()
            continue
        emit(front_end_fill, cell, transformations)
        for placement in transformations:
            kept.insert(footprint.transformed(placement))
for key_bin in dense:
    dense_area.insert(bin_box(key_bin))
pair = fill_cell("fill_activ_pair", 10.83, 5.42, [((1, 22), (0.6, 0.21, 5.2, 5.21)),
                                                 ((1, 22), (5.62, 0.21, 10.62, 5.21)),
                                                 ((5, 22), (0.4, 0.81, 5.4, 4.61))])
packed = fill_cell("fill_activ_packed", 5.8, 5.42, [((1, 22), (0.6, 0.21, 5.2, 5.21)),
                                                    ((5, 22), (0.4, 0.81, 5.4, 4.61))])
rest = area.sized(-um(0.1)) & dense_area - kept
for cell, footprint in [pair, packed, small]:
    rest, placed = sites(rest, cell, footprint)
    cell_area = pya.Region(cell.shapes(activ_index)).area()
    for key_bin, transformations in placed.items():
        emit(front_end_fill, cell, transformations)
        activ[key_bin] = activ.get(key_bin, 0.0) + len(transformations) * cell_area
log(f"Activ: {len(dense)} dense bins")
summary("Activ", activ)
report("Activ", front_end_fill, 1)
report("GatPoly", front_end_fill, 5)


# METALS
# Each 100 um bin is filled up to 45% of metal, so the dense pad ring gets little and the global density
# stays well under its 60% limit. Squares on a 5 um pitch come first, and in a bin that needs more,
# smaller squares take the narrow gaps. Fill keeps 0.42 um from the layer's own shapes (MFil.c), 1 um from
# TRANS (MFil.d) and 3 um from the bond pads. The SRAMs get none on the layers they draw themselves, since
# they were characterised without it, and are filled above them.
def bins(base, layer, datatypes, space, size):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(size, size)
    processor.tile_border(5.0, 5.0)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.input("base", base)
    terms = []
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"layer{datatype}", layout, top.cell_index(), index)
            terms.append(f"layer{datatype}")
    pins = shapes(layer, 2, top)         # the processor holds no reference of its own
    processor.input("pins", pins)
    terms.append("pins")
    free = Bins()
    existing = Bins()
    processor.output("free", free)
    processor.output("existing", existing)
    processor.queue(f"var drawn = {' + '.join(terms)}; "
                    f"_output(existing, (drawn & _tile).area); "
                    f"_output(free, (base - drawn).sized({-um(space)}))")
    processor.execute(f"fill area of layer {layer}")
    return free.values, existing.values


target = 0.45
pads = shapes(41, 0).sized(um(3.0))
trans = shapes(26, 0)
no_fill = shapes(160, 0)


# A bin that stays under 45% in a window that the normal fill leaves under 28% is filled as densely as the
# rules allow, because a window that holds part of the notch must reach the kit's 25% on the rest. Bins
# that reach 45% are left alone: dense fill in the pad ring, which has no Metal2, takes a window past the
# 75% maximum. The free area is opened by 0.5 um, so that every piece is at least 1 um wide (MFil.a1), and
# pieces longer than 5 um (MFil.a2) are cut by 0.42 um gaps (MFil.b) on a 5.42 um pitch. A narrow strip
# is only cut across, because a cut along it would leave two halves too thin to keep.
def opening(region):
    return region.sized(-um(0.5)).sized(um(0.5)) & region


def pieces(region):
    limit = um(5.0) + 1
    opened = opening(region)
    box = opened.bbox()
    across = pya.Region()
    along = pya.Region()
    for x in range(box.left - (box.left - origin.x) % um(5.42), box.right + um(5.42), um(5.42)):
        across.insert(pya.Box(x - um(0.42), box.bottom, x, box.top))
    for y in range(box.bottom - (box.bottom - origin.y) % um(5.42), box.top + um(5.42), um(5.42)):
        along.insert(pya.Box(box.left, y - um(0.42), box.right, y))
    large = opened.with_bbox_max(limit, None, False)
    tall = large.with_bbox_width(0, limit, False)
    wide = large.with_bbox_height(0, limit, False)
    big = large.with_bbox_width(limit, None, False).with_bbox_height(limit, None, False)
    result = (opened.with_bbox_max(0, limit, False) + opening(tall - along) + opening(wide - across)
              + opening(big - across - along))

    # The opening splits a region at a neck narrower than 1 um and leaves the two sides that close, and
    # pieces joined at a step can be narrower than 1 um there. Such spots are cut out by their bounding
    # boxes, snapped to the 5 nm grid because a check's marker can end off the grid, and opened again,
    # twice, and any piece still at fault is dropped. So are pieces along slanted edges, whose corners can
    # fall off the grid.
    for attempt in range(3):
        faults = (result.width_check(um(1.0)).polygons(um(0.01))
                  + result.space_check(um(0.42)).polygons(um(0.01)))
        if faults.is_empty():
            break
        if attempt == 2:
            result -= result.interacting(faults)
        else:
            result = opening(result - faults.extents().sized(um(0.42)).snapped(um(0.005), um(0.005)))
    return result.rectilinear()


for name, layer in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    base = chip - blocked.get(name, pya.Region()) - pads - trans.sized(um(1.0)) - no_fill
    base -= shapes(layer, 23) + shapes(layer, 24)
    index = layout.find_layer(layer, 0)
    for box, cell in memories:
        if index is not None and not cell.bbox_per_layer(index).empty():
            base -= pya.Region(box)
    free, existing = bins(base, layer, (0, 22), 0.42, bin_size)
    key = name.lower()
    metal_fill = container(f"fill_{key}")
    fill_index = layout.layer(layer, 22)
    sizes = [4.0, 3.6, 3.2, 2.8, 2.4, 2.0, 1.6, 1.2]
    squares = [fill_cell(f"fill_{key}_square_{side:.1f}".replace(".", "p"), 5.0, 5.0,
                         [((layer, 22), ((5.0 - side) / 2, (5.0 - side) / 2, (5.0 + side) / 2, (5.0 + side) / 2))])
               for side in sizes]
    narrow = [fill_cell(f"fill_{key}_bar_across", 5.0, 2.4, [((layer, 22), (0.3, 0.3, 4.7, 2.1))]),
              fill_cell(f"fill_{key}_bar_along", 2.4, 5.0, [((layer, 22), (0.3, 0.3, 2.1, 4.7))]),
              fill_cell(f"fill_{key}_square_small", 2.4, 2.4, [((layer, 22), (0.3, 0.3, 2.1, 2.1))]),
              fill_cell(f"fill_{key}_square_tiny", 1.5, 1.5, [((layer, 22), (0.25, 0.25, 1.25, 1.25))])]

    shape_areas = {cell.cell_index(): pya.Region(cell.shapes(fill_index)).area() for cell, _ in squares + narrow}
    narrow_footprint = {cell.cell_index(): footprint for cell, footprint in narrow}

    # Normal fill per bin
    area = pya.Region()
    for region in free.values():
        area += region
    rest, square_sites = sites(area, squares[0][0], squares[0][1], origin)
    plans = {}
    short = pya.Region()
    for key_bin in free:
        placed = square_sites.get(key_bin, [])
        needed = target * bin_area - existing.get(key_bin, 0.0)
        if needed <= 0:
            plans[key_bin] = []
            continue
        choice = 0
        for index, side in enumerate(sizes):
            if len(placed) * um(side) ** 2 >= needed:
                choice = index
        plans[key_bin] = [(squares[choice][0], placed)]
        if choice == 0 and len(placed) * um(sizes[0]) ** 2 < needed:
            short.insert(bin_box(key_bin))
    remaining = rest & short
    for cell, footprint in narrow:
        remaining, placed = sites(remaining, cell, footprint)
        for key_bin, transformations in placed.items():
            plans.setdefault(key_bin, []).append((cell, transformations))
    metal = dict(existing)
    for key_bin, plan in plans.items():
        metal[key_bin] = metal.get(key_bin, 0.0) + sum(
            len(transformations) * shape_areas[cell.cell_index()] for cell, transformations in plan)
    summary(f"{name} normal fill", metal)

    # Dense bins
    dense = set()
    for window, shares, density in densities(metal):
        if density < dense_goal:
            dense.update(key_bin for key_bin in shares
                         if key_bin in free and metal[key_bin] < target * bin_area)
    dense_area = pya.Region()
    narrow_footprints = pya.Region()
    for key_bin, plan in plans.items():
        if key_bin in dense:
            dense_area.insert(bin_box(key_bin))
            continue
        for cell, transformations in plan:
            emit(metal_fill, cell, transformations)
            if cell.cell_index() in narrow_footprint:
                footprint = narrow_footprint[cell.cell_index()]
                for placement in transformations:
                    narrow_footprints.insert(footprint.transformed(placement))

    # The dense area keeps 0.21 um from the bins around it, as fill cells keep at least that from their own
    # bin, and 0.42 um from narrow cells that reach into it.
    dense_area.merge()
    extra = pieces(area & dense_area.sized(-um(0.21)) - narrow_footprints.sized(um(0.17)))
    metal_fill.shapes(fill_index).insert(extra)
    for key_bin in dense:
        metal[key_bin] = existing.get(key_bin, 0.0)
    for polygon in extra.each():
        key_bin = bin_of(polygon.bbox().center())
        metal[key_bin] = metal.get(key_bin, 0.0) + polygon.area()
    log(f"{name}: {len(dense)} dense bins")
    summary(name, metal)
    report(name, metal_fill, layer)

# TOP METALS
# Plates of 5 x 10 um, 3.05 um apart as the kit's own fill does (an exact 3 um trips TM1Fil.b), 3 um from
# the layer's own shapes (TM1Fil.c, TM2Fil.c) and 4.9 um from TRANS (TM1Fil.d, TM2Fil.d).
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    base = chip - blocked.get(name, pya.Region()) - pads - trans.sized(um(4.9)) - no_fill
    base -= shapes(layer, 23) + shapes(layer, 24)
    free, existing = bins(base, layer, (0, 22), 3.0, 400.0)
    area = pya.Region()
    for region in free.values():
        area += region
    area.merge()
    key = name.lower()
    top_metal_fill = container(f"fill_{key}")
    for cell, footprint in [
        fill_cell(f"fill_{key}_large", 8.05, 13.05, [((layer, 22), (1.525, 1.525, 6.525, 11.525))]),
        fill_cell(f"fill_{key}_small", 8.05, 8.05, [((layer, 22), (1.525, 1.525, 6.525, 6.525))]),
    ]:
        area = fill(top_metal_fill, area, cell, footprint)
    report(name, top_metal_fill, layer)

# Unused fill cells would stand as extra top cells.
scratch.delete()
for cell in fill_cells:
    if cell.parent_cells() == 0:
        cell.delete()
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
log(f"wrote {output}")
