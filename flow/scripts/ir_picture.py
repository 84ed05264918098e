import argparse
import csv
import os
import re

import numpy

from congestion_picture import BLACK, Canvas, draw_floorplan, draw_outlines, fail, ramp, read_block

# COLUMNS
# Columns are found by name, so that the solver's "X location", "Y location" and "Voltage" match, and so do
# plain x, y_um or volts.
PATTERNS = {
    "x": re.compile(r"x(location|loc|coord|coordinate)?(um|micron|microns)?"),
    "y": re.compile(r"y(location|loc|coord|coordinate)?(um|micron|microns)?"),
    "voltage": re.compile(r"(voltage|volts|v)(v)?"),
}


def pick_columns(header, path):
    columns = {}
    for role, pattern in PATTERNS.items():
        found = [name for name in header if pattern.fullmatch(re.sub(r"[^a-z]", "", name.lower()))]
        if len(found) != 1:
            fail(f"{path}: {len(found)} columns fit {role} in header {header}, expected exactly one")
        columns[role] = found[0]
    return columns


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"no voltage file at {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames:
            fail(f"{path} is empty")
        columns = pick_columns(reader.fieldnames, path)
        instance = next((name for name in reader.fieldnames if name.lower() == "instance"), None)
        points = []
        for number, row in enumerate(reader, start=2):
            try:
                point = tuple(float(row[columns[role]]) for role in ("x", "y", "voltage"))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read x, y and voltage from {row}")
            if not all(numpy.isfinite(point)):
                fail(f"{path}:{number}: value is not finite in {row}")
            points.append(point + ((row[instance].replace("\\", "") if instance else ""),))
    if not points:
        fail(f"{path} has a header but no rows")
    return points


def main():
    parser = argparse.ArgumentParser(description="Draws a static IR-drop map over the floorplan.")
    parser.add_argument("database")
    parser.add_argument("voltages", help="NET.voltage.csv with x and y in microns and the voltage in volts")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis, in volts")
    parser.add_argument("--limit-pct", type=float, help="drop limit in percent of the supply, marked on the scale")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale in mV, to share it between nets")
    arguments = parser.parse_args()
    if arguments.supply <= 0:
        fail("--supply must be positive")

    block = read_block(arguments.database)
    points = read_voltages(arguments.voltages)
    net = os.path.basename(arguments.voltages).split(".")[0]

    # DROP
    # A net whose nodes all sit below half the supply is a ground net, and its drop is its rise above 0 V.
    micron = block.getDbUnitsPerMicron()
    x = numpy.array([point[0] for point in points]) * micron
    y = numpy.array([point[1] for point in points]) * micron
    volts = numpy.array([point[2] for point in points])
    ground = volts.max() < arguments.supply / 2
    drop = volts if ground else arguments.supply - volts
    if drop.min() < -0.01 * arguments.supply:
        fail(f"{net} reaches {volts.min() if ground else volts.max():.4f} V, beyond its {0 if ground else arguments.supply} V "
             f"supply; is --supply right?")
    die = block.getDieArea()
    outside = (x < die.xMin()) | (x > die.xMax()) | (y < die.yMin()) | (y > die.yMax())
    if outside.any():
        fail(f"{outside.sum()} of {len(points)} points lie outside the die; are they in microns, and is it the same design?")

    # MAP
    # Each 4-pixel bin shows the worst drop among its points.
    canvas = Canvas(block)
    draw_floorplan(canvas, block)
    worst_mv = 1e3 * drop.max()
    top_mv = arguments.scale_mv or max(worst_mv, 1e-3)
    limit_mv = None if arguments.limit_pct is None else 10 * arguments.limit_pct * arguments.supply
    if limit_mv is not None:
        top_mv = max(top_mv, limit_mv)
    columns = numpy.array([canvas.column(value) for value in x]) // 4
    rows = numpy.array([canvas.row(value) for value in y]) // 4
    bins = {}
    for column, row, value in zip(columns, rows, drop):
        key = (column, row)
        bins[key] = max(bins.get(key, value), value)
    for (column, row), value in bins.items():
        canvas.rectangle(4 * column, 4 * row, 4 * column + 3, 4 * row + 3, ramp(1e3 * value / top_mv))
    draw_outlines(canvas, block)

    worst = int(drop.argmax())
    marker_column, marker_row = canvas.column(x[worst]), canvas.row(y[worst])
    canvas.rectangle(marker_column - 6, marker_row - 1, marker_column + 6, marker_row + 1, BLACK)
    canvas.rectangle(marker_column - 1, marker_row - 6, marker_column + 1, marker_row + 6, BLACK)

    # TITLE AND LEGEND
    worst_pct = 100 * drop.max() / arguments.supply
    summary = f"{net} static IR drop: worst {worst_mv:.1f} mV, {worst_pct:.2f}% of {arguments.supply:g} V"
    canvas.title(summary)
    width = 400
    left = canvas.margin + 12
    canvas.colour_bar(left, width, [ramp(offset / (width - 1)) for offset in range(width)],
                      [(0.0, "0"), (0.5, f"{top_mv / 2:.3g}"), (1.0, f"{top_mv:.3g} mV")])
    location = f"+ worst at ({x[worst] / micron:.1f}, {y[worst] / micron:.1f}) um"
    if limit_mv is not None:
        tick = left + round(min(limit_mv / top_mv, 1.0) * (width - 1))
        canvas.rectangle(tick - 1, canvas.legend_top + 2, tick + 1, canvas.legend_top + 26, BLACK)
        location += f", limit {limit_mv:.3g} mV"
    canvas.text(left + width + 50, canvas.legend_top + 8, location)
    instance = points[worst][3]
    if len(instance) > 44:
        instance = ".." + instance[-42:]
    canvas.text(left + width + 50, canvas.legend_top + 34, instance)
    canvas.save(arguments.png)
    print(f"{summary} at {points[worst][3] or 'a node'} ({x[worst] / micron:.1f}, {y[worst] / micron:.1f}) um; "
          f"{len(points)} nodes; wrote {arguments.png}")


if __name__ == "__main__":
    main()
