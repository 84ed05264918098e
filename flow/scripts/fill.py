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
    area = 0.0
    for instance in target.each_inst():
        area += instance.cell_inst.size() * pya.Region(instance.cell.shapes(index)).area()
    log(f"{name} fill: {100.0 * area * dbu * dbu / die_area:.2f}% of the die")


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
for cell, footprint in [
    fill_cell("fill_activ_large", 5.8, 5.8, [((1, 22), (0.6, 0.5, 5.2, 5.3)), ((5, 22), (0.4, 1.0, 5.4, 4.8))]),
    fill_cell("fill_activ_small", 3.2, 3.2, [((1, 22), (0.6, 0.6, 2.6, 2.6)), ((5, 22), (0.4, 1.1, 2.8, 2.1))]),
]:
    area = fill(front_end_fill, area, cell, footprint)
report("Activ", front_end_fill, 1)
report("GatPoly", front_end_fill, 5)


# METALS
# Each 100 um bin is filled up to 45% of metal, so the dense pad ring gets little and the global density
# stays well under its 60% limit. Squares on a 5 um pitch come first, and in a bin that needs more,
# smaller squares take the narrow gaps. Fill keeps 0.42 um from the layer's own shapes (MFil.c), 1 um from
# TRANS (MFil.d) and 3 um from the bond pads. The SRAMs get none on the layers they draw themselves, since
# they were characterised without it, and are filled above them.
class Bins(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        if isinstance(value, pya.Region):
            self.values[(ix, iy)] = value & pya.Region(tile) if clip else value.dup()
        else:
            self.values[(ix, iy)] = self.values.get((ix, iy), 0.0) + value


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


bin_size = 100.0
bin_area = um(bin_size) ** 2
target = 0.45
pads = shapes(41, 0).sized(um(3.0))
trans = shapes(26, 0)
no_fill = shapes(160, 0)
scratch = layout.create_cell("fill_scratch")
origin = pya.Point(die.left, die.bottom)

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
    sizes = [4.0, 3.6, 3.2, 2.8, 2.4, 2.0, 1.6, 1.2]
    squares = [fill_cell(f"fill_{key}_square_{side:.1f}".replace(".", "p"), 5.0, 5.0,
                         [((layer, 22), ((5.0 - side) / 2, (5.0 - side) / 2, (5.0 + side) / 2, (5.0 + side) / 2))])
               for side in sizes]
    narrow = [fill_cell(f"fill_{key}_bar_across", 5.0, 2.4, [((layer, 22), (0.3, 0.3, 4.7, 2.1))]),
              fill_cell(f"fill_{key}_bar_along", 2.4, 5.0, [((layer, 22), (0.3, 0.3, 2.1, 4.7))]),
              fill_cell(f"fill_{key}_square_small", 2.4, 2.4, [((layer, 22), (0.3, 0.3, 2.1, 2.1))]),
              fill_cell(f"fill_{key}_square_tiny", 1.5, 1.5, [((layer, 22), (0.25, 0.25, 1.25, 1.25))])]
    for key_bin, region in free.items():
        needed = target * bin_area - existing.get(key_bin, 0.0)
        if needed <= 0 or region.is_empty():
            continue
        remaining = fill(scratch, region, squares[0][0], squares[0][1], origin)
        sites = sum(instance.cell_inst.size() for instance in scratch.each_inst())
        choice = 0
        for index, side in enumerate(sizes):
            if sites * um(side) ** 2 >= needed:
                choice = index
        scratch.clear_insts()
        fill(metal_fill, region, squares[choice][0], squares[choice][1], origin)
        if choice == 0 and sites * um(sizes[0]) ** 2 < needed:
            for cell, footprint in narrow:
                remaining = fill(metal_fill, remaining, cell, footprint)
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
