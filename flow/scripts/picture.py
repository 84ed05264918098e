import struct
import sys
import zlib

import odb

database_path, png_path = sys.argv[1], sys.argv[2]
SIZE = 900

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())
pixels = [[(255, 255, 255)] * SIZE for _ in range(SIZE)]


def fill(box, colour, hatch=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    for y in range(max(y0, 0), min(y1 + 1, SIZE)):
        row = pixels[SIZE - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, SIZE)):
            if not hatch or (x + y) % 6 == 0:
                row[x] = colour


# BLOCKAGES AND CORE
core = block.getCoreArea()
fill(core, (235, 235, 235))
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (200, 40, 40), hatch=True)

# STANDARD CELL DENSITY
bins = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isPad() or master.getType() in ("PAD", "PAD_SPACER", "PAD_POWER", "CORNER") \
            or master.getName().startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        continue
    box = instance.getBBox()
    key = (int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale) // 3, int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale) // 3)
    bins[key] = bins.get(key, 0) + master.getWidth() * master.getHeight()
bin_area = (3 / scale) ** 2
for (bx, by), area in bins.items():
    level = min(area / bin_area, 1.0)
    colour = (int(255 - 200 * level), int(255 - 160 * level), int(255 - 60 * level))
    for y in range(by * 3, min(by * 3 + 3, SIZE)):
        for x in range(bx * 3, min(bx * 3 + 3, SIZE)):
            pixels[SIZE - 1 - y][x] = colour

# MACROS AND PADS
for instance in block.getInsts():
    name = instance.getMaster().getName()
    box = instance.getBBox()
    if name.startswith("RM_IHPSG13"):
        fill(box, (40, 110, 60))
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner")):
        fill(box, (150, 150, 150))
    elif name.startswith("bondpad"):
        fill(box, (200, 170, 60))

# PNG
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {png_path}")
