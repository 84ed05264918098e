"""Reads the report of the strict antenna deck (antenna_strict.sh) and prints the check's result.

Every item of the report breaks a rule. The deck's cumulative ratios carry a net over the limit on every
layer above the one where it first breaks it, so the items are grouped by gate: each gate is reported once,
on the first layer where it breaks the rule, with that layer's cumulative ratio. A category that the deck
does not name in its description, an item whose gate or ratio can't be read, or a report without
categories fails the check.

Usage: python3 antenna_report.py REPORT.lyrdb
"""
import re
import sys
import xml.etree.ElementTree as ET

# The deck's cumulative ratio for each metal and via layer, in the order of the process.
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
         "TopMetal1", "TopVia2", "TopMetal2"]
SHOWN = 40


def fail(message):
    print(f"FAIL  antenna_strict  {message}")
    sys.exit(1)


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"the report {path} can't be read: {error}")
    limits = {}
    for category in root.iter("category"):
        name, description = category.findtext("name"), category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?$", description.strip())
        limits[name] = float(match.group(1)) if match else None
    if not limits:
        fail(f"the report {path} has no categories")

    gates = {}
    items = 0
    for item in root.iter("item"):
        items += 1
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            fail(f"an item of an unknown category {category!r} in {path}")
        cell = item.findtext("cell") or "?"
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if polygon is None and re.match(r"^(polygon|box|edge|edge-pair|path): ", text):
                polygon = text.split(": ", 1)[1]
                continue
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail(f"an item of {category} without a shape in {path}")
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[0-9.]+,-?[0-9.]+", polygon)]
        if not points:
            fail(f"an item of {category} whose shape can't be read: {polygon}")
        x = min(p[0] for p in points)
        y = min(p[1] for p in points)
        rule, _, layer = category.partition("_")
        ratio_name = METAL_RATIOS.get(layer) or VIA_RATIOS.get(layer)
        if layer and ratio_name is None:
            fail(f"category {category} names no layer that this script knows")
        ratio = values.get(ratio_name) if ratio_name else None
        if ratio_name and ratio is None:
            fail(f"an item of {category} at ({x:.2f}, {y:.2f}) without its ratio {ratio_name}")
        rank = ORDER.index(layer) if layer else -1
        key = (cell, polygon, rule[:5] if rule.startswith("Ant.") else rule)
        found = gates.get(key)
        if found is None or rank < found["rank"]:
            gates[key] = {"rank": rank, "category": category, "ratio": ratio, "limit": limits[category],
                          "x": x, "y": y, "cell": cell}

    counts = {}
    for gate in gates.values():
        counts[gate["category"]] = counts.get(gate["category"], 0) + 1
    print(f"{items} items in {len(limits)} categories; {len(gates)} gates, each on the first layer where it "
          "breaks the rule:")
    ordered = sorted(gates.values(), key=lambda g: (-(g["ratio"] or 0), g["cell"], g["x"], g["y"]))
    for gate in ordered[:SHOWN]:
        figure = f"{gate['ratio']:.1f} against {gate['limit']:g}" if gate["ratio"] is not None else "present"
        print(f"  {gate['category']:18s} {figure:20s} gate at ({gate['x']:.3f}, {gate['y']:.3f}) in {gate['cell']}")
    if len(ordered) > SHOWN:
        print(f"  and {len(ordered) - SHOWN} more")
    if not gates:
        print(f"PASS  antenna_strict  0 gates over a limit ({len(limits)} rules of the strict deck)")
        return
    worst = ordered[0]
    by_rule = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    worst_text = (f"worst {worst['ratio']:.1f} against {worst['limit']:g} on {worst['category']}"
                  if worst["ratio"] is not None else f"first {worst['category']}")
    fail(f"{len(gates)} gates over a limit ({by_rule}); {worst_text} at ({worst['x']:.3f}, {worst['y']:.3f}) "
         f"in {worst['cell']}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
