import argparse
import os
import re
import struct
import sys
import zlib

import numpy

import odb

# 5x7 GLYPHS
# Each glyph is seven rows of five bits, most significant bit on the left.
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f",
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", ":": "000c0c000c0c00",
    "-": "0000001f000000", "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    "/": "00010204081000", "=": "00001f001f0000", "+": "0004041f040400", "_": "0000000000001f",
    "<": "02040810080402", ">": "08040201020408",
}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
RAMP = ((0.0, (49, 54, 149)), (0.25, (116, 173, 209)), (0.5, (254, 224, 144)), (0.75, (244, 109, 67)), (1.0, (165, 0, 38)))


def ramp(level):
    level = min(max(level, 0.0), 1.0)
    for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
        if level <= end:
            share = (level - start) / (end - start)
            return tuple(round(a + (b - a) * share) for a, b in zip(low, high))
    return RAMP[-1][1]


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def read_block(database_path):
    if not os.path.isfile(database_path):
        fail(f"no database at {database_path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None or database.getChip() is None:
        fail(f"cannot read {database_path}")
    return database.getChip().getBlock()


class Canvas:
    """The die is drawn square into `size` pixels, with a title strip above and a legend strip below."""

    def __init__(self, block, size=1000, margin=20, title=40, legend=70):
        self.die = block.getDieArea()
        self.micron = block.getDbUnitsPerMicron()
        self.scale = size / max(self.die.dx(), self.die.dy())
        self.size, self.margin, self.top = size, margin, margin + title
        self.legend_top = self.top + size + 10
        self.pixels = numpy.full((self.legend_top + legend, size + 2 * margin, 3), 255, numpy.uint8)

    def column(self, x):
        return self.margin + int((x - self.die.xMin()) * self.scale)

    def row(self, y):
        return self.top + self.size - 1 - int((y - self.die.yMin()) * self.scale)

    def fill(self, x0, y0, x1, y1, colour, minimum=1):
        left, right = self.column(x0), max(self.column(x1), self.column(x0) + minimum - 1)
        top, bottom = self.row(y1), max(self.row(y0), self.row(y1) + minimum - 1)
        self.rectangle(left, top, right, bottom, colour)

    def outline(self, box, colour):
        left, right = self.column(box.xMin()), self.column(box.xMax())
        top, bottom = self.row(box.yMax()), self.row(box.yMin())
        for edge in ((left, top, right, top), (left, bottom, right, bottom), (left, top, left, bottom), (right, top, right, bottom)):
            self.rectangle(*edge, colour)

    def rectangle(self, left, top, right, bottom, colour):
        height, width, _ = self.pixels.shape
        self.pixels[max(top, 0):min(bottom + 1, height), max(left, 0):min(right + 1, width)] = colour

    def text(self, left, top, string, colour=BLACK, scale=2):
        for character in string:
            glyph = GLYPHS.get(character, GLYPHS["_"])
            for line in range(7):
                bits = int(glyph[2 * line:2 * line + 2], 16)
                for bit in range(5):
                    if bits & (16 >> bit):
                        x, y = left + bit * scale, top + line * scale
                        self.rectangle(x, y, x + scale - 1, y + scale - 1, colour)
            left += 6 * scale

    def title(self, string):
        self.text(self.margin, self.margin // 2 + 8, string)

    def colour_bar(self, left, width, colours, labels):
        """Draws colours[i] for each pixel column and writes (share, label) pairs below the bar."""
        top = self.legend_top + 6
        for offset, colour in enumerate(colours[:width]):
            self.rectangle(left + offset, top, left + offset, top + 16, colour)
        for share, label in labels:
            x = left + round(share * (width - 1))
            self.rectangle(x, top + 17, x, top + 22, BLACK)
            self.text(max(x - 6 * len(label), left - 6), top + 28, label)

    def save(self, path):
        height, width, _ = self.pixels.shape
        raw = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), self.pixels.reshape(height, width * 3)], axis=1)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
            handle.write(chunk(b"IEND", b""))


def draw_floorplan(canvas, block):
    """Rows, macros and pads in pale colours, so that a map drawn over them stays readable."""
    canvas.fill(canvas.die.xMin(), canvas.die.yMin(), canvas.die.xMax(), canvas.die.yMax(), (246, 246, 246))
    for row in block.getRows():
        box = row.getBBox()
        canvas.fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (226, 226, 226))
    for instance in block.getInsts():
        master = instance.getMaster()
        box = instance.getBBox()
        if master.isBlock():
            canvas.fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (205, 228, 205))
        elif master.getType().startswith("PAD") or master.getName().startswith("sg13g2_Corner"):
            canvas.fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (215, 215, 215))
        elif master.getName().startswith("bondpad"):
            canvas.fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (232, 220, 180))


def draw_outlines(canvas, block):
    """Macro and die outlines, drawn last so that the map does not hide them."""
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            canvas.outline(instance.getBBox(), (30, 100, 40))
    canvas.outline(canvas.die, (80, 80, 80))


# CONGESTION REPORT
# Each violation takes four lines: its type, its nets, the gcell's capacity, usage and overflow, and the gcell's
# box in microns.
TYPE_LINE = re.compile(r"violation type: (.+)$")
SOURCES_LINE = re.compile(r"\s+srcs:")
COMMENT_LINE = re.compile(r"\s+comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX_LINE = re.compile(rf"\s+bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\)( on Layer \S+)?\s*$")


def read_congestion(report_path):
    if not os.path.isfile(report_path):
        fail(f"no congestion report at {report_path}")
    with open(report_path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    while lines and not lines[-1].strip():
        lines.pop()
    if len(lines) % 4:
        fail(f"{report_path} has {len(lines)} lines, not a whole number of four-line violations")
    violations = []
    for start in range(0, len(lines), 4):
        kind, sources, comment, box = lines[start:start + 4]
        matches = (TYPE_LINE.match(kind), SOURCES_LINE.match(sources), COMMENT_LINE.match(comment), BOX_LINE.match(box))
        for offset, match in enumerate(matches):
            if match is None:
                fail(f"{report_path}:{start + offset + 1}: cannot parse: {lines[start + offset]!r}")
        capacity, _, overflow = (int(value) for value in matches[2].groups())
        violations.append({
            "capacity": capacity,
            "overflow": overflow,
            "box": tuple(float(value) for value in matches[3].groups()[:4]),
        })
    return violations


def draw_report(canvas, block, report_path):
    violations = read_congestion(report_path)
    micron = canvas.micron
    die = canvas.die
    for violation in violations:
        x0, y0, x1, y1 = (round(value * micron) for value in violation["box"])
        if not (die.xMin() <= x0 < x1 <= die.xMax() and die.yMin() <= y0 < y1 <= die.yMax()):
            fail(f"gcell {violation['box']} um lies outside the die of the database; is it the report's database?")

    # Overflow is summed over both directions of a gcell. Gcells without capacity are pin-access overflow and get
    # their own colour, since more tracks would not relieve them.
    tracks, pins = {}, {}
    for violation in violations:
        table = pins if violation["capacity"] == 0 else tracks
        table[violation["box"]] = table.get(violation["box"], 0) + violation["overflow"]
    pin_colour = (140, 60, 200)
    for x0, y0, x1, y1 in pins:
        canvas.fill(x0 * micron, y0 * micron, x1 * micron, y1 * micron, pin_colour, minimum=3)
    worst = max(tracks.values(), default=0)
    for (x0, y0, x1, y1), overflow in sorted(tracks.items(), key=lambda item: item[1]):
        level = 0.5 + 0.5 * (overflow - 1) / max(worst - 1, 1)
        canvas.fill(x0 * micron, y0 * micron, x1 * micron, y1 * micron, ramp(level), minimum=3)
    draw_outlines(canvas, block)

    # TITLE AND LEGEND
    track_total = sum(tracks.values())
    pin_total = sum(pins.values())
    if not violations:
        summary = "global route congestion: no overflow"
    else:
        summary = f"global route overflow: {track_total} on tracks in {len(tracks)} gcells, " \
                  f"{pin_total} at pins in {len(pins)}"
    canvas.title(summary)
    left = canvas.margin
    if worst:
        width = 300
        levels = [ramp(0.5 + 0.5 * round(offset / (width - 1) * (worst - 1)) / max(worst - 1, 1)) for offset in range(width)]
        canvas.text(left, canvas.legend_top + 8, "overflow")
        canvas.colour_bar(left + 110, width, levels, [(0.0, "1"), (1.0, str(worst))])
        left += 110 + width + 50
    if pins:
        canvas.rectangle(left, canvas.legend_top + 6, left + 16, canvas.legend_top + 22, pin_colour)
        canvas.text(left + 26, canvas.legend_top + 8, "no capacity (pin access)")
    if not violations:
        canvas.text(left, canvas.legend_top + 8, "empty congestion report")
    return summary


# PER-GCELL USAGE
# The global router stores each gcell's capacity and usage per layer in the database that it writes.
def draw_gcells(canvas, block):
    grid = block.getGCellGrid()
    if grid is None:
        fail("the database holds no gcell grid; give a database written after global_route")
    columns, rows = grid.getGridX(), grid.getGridY()
    layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    capacity = numpy.zeros((len(columns), len(rows)))
    usage = numpy.zeros((len(columns), len(rows)))
    for layer in layers:
        for i in range(len(columns)):
            for j in range(len(rows)):
                capacity[i, j] += grid.getCapacity(layer, i, j)
                usage[i, j] += grid.getUsage(layer, i, j)
    if not usage.any():
        fail("the gcell grid holds no usage; give a database written after global_route")

    # Colour is usage over capacity summed over all routing layers, and a gcell over capacity is drawn black.
    die = canvas.die
    edges_x = list(columns) + [die.xMax()]
    edges_y = list(rows) + [die.yMax()]
    over = 0
    for i in range(len(columns)):
        for j in range(len(rows)):
            if usage[i, j] == 0:
                continue
            if usage[i, j] > capacity[i, j]:
                colour = BLACK
                over += 1
            else:
                colour = ramp(usage[i, j] / capacity[i, j])
            canvas.fill(edges_x[i], edges_y[j], edges_x[i + 1], edges_y[j + 1], colour)
    draw_outlines(canvas, block)

    ratio = usage / numpy.maximum(capacity, 1)
    summary = f"gcell usage: {over} of {usage.size} gcells over capacity, worst {100 * ratio.max():.0f}%"
    canvas.title(summary)
    width = 400
    canvas.colour_bar(canvas.margin, width, [ramp(offset / (width - 1)) for offset in range(width)],
                      [(0.0, "0%"), (0.5, "50%"), (1.0, "100%")])
    left = canvas.margin + width + 60
    canvas.rectangle(left, canvas.legend_top + 6, left + 16, canvas.legend_top + 22, BLACK)
    canvas.text(left + 26, canvas.legend_top + 8, "over capacity")
    canvas.text(left, canvas.legend_top + 34, "blocked tracks count as used")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Draws global-route congestion over the floorplan.")
    parser.add_argument("database")
    parser.add_argument("png")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="the router's congestion report")
    source.add_argument("--gcells", action="store_true", help="per-gcell usage stored in the database")
    arguments = parser.parse_args()

    block = read_block(arguments.database)
    canvas = Canvas(block)
    draw_floorplan(canvas, block)
    summary = draw_gcells(canvas, block) if arguments.gcells else draw_report(canvas, block, arguments.report)
    canvas.save(arguments.png)
    print(f"{summary}; wrote {arguments.png}")


if __name__ == "__main__":
    main()
