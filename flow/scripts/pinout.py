import argparse
import os
import re
import sys
import textwrap

SIDES = ("south", "east", "north", "west")
SIGNAL_PAD_TYPES = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT")
BOND_LAYER = "TopMetal2"


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


# RST SIMPLE TABLES
# A table is read by the column spans of its border line. Text in a gap between columns or a table without
# its closing border is an error.
def column_spans(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def is_border(line):
    return re.fullmatch(r"=+( +=+)+ *", line) is not None


def table_after(lines, heading, path):
    """Rows of the first simple table below `heading`, as lists of cells, header row first."""
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == heading and index + 1 < len(lines) and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()))
    except StopIteration:
        raise ValueError(f"{path}: no section {heading!r}")
    borders = [index for index in range(start + 2, len(lines)) if is_border(lines[index])][:3]
    if len(borders) < 3:
        raise ValueError(f"{path}: the table in section {heading!r} has no closing border")
    spans = column_spans(lines[borders[0]])
    if any(column_spans(lines[index]) != spans for index in borders):
        raise ValueError(f"{path}: the borders of the table in section {heading!r} do not line up")
    rows = []
    for number in range(borders[0] + 1, borders[2]):
        line = lines[number]
        if number == borders[1] or not line.strip():
            continue
        for (_, end), (next_start, _) in zip(spans, spans[1:]):
            if line[end:next_start].strip():
                raise ValueError(f"{path}:{number + 1}: text between columns: {line.rstrip()!r}")
        cells = [line[start:end if index + 1 < len(spans) else None].strip() for index, (start, end) in enumerate(spans)]
        if not cells[0]:
            if not rows:
                raise ValueError(f"{path}:{number + 1}: continuation line before the first row")
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
            continue
        rows.append(cells)
    return rows


def expand_pin(name):
    """``link_rx_data[7:0]`` gives link_rx_data[0] to link_rx_data[7]."""
    name = name.strip("`")
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if bus:
        low, high = sorted((int(bus.group(2)), int(bus.group(3))))
        return [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
    if not re.fullmatch(r"\w+", name):
        raise ValueError(f"cannot read the pin name {name!r}")
    return [name]


def interface_pins(path):
    """Pin name to (direction, side, use) from the interface document's pin table."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    rows = table_after(lines, "Pins", path)
    if rows[0][:4] != ["pin", "dir", "side", "use"]:
        raise ValueError(f"{path}: the pin table's header is {rows[0]}, expected pin, dir, side, use")
    pins = {}
    for row in rows[1:]:
        if row[1] not in ("in", "out") or row[2] not in SIDES:
            raise ValueError(f"{path}: cannot read the direction or side of {row[0]} in the pin table")
        for name in expand_pin(row[0]):
            if name in pins:
                raise ValueError(f"{path}: pin {name} is listed twice")
            pins[name] = (row[1], row[2], row[3])
    return pins, lines


# MODE CONSTRAINTS
def mode_constraints(path):
    """The mode pins' held values and the core clock frequency in MHz, each by mode."""
    with open(path) as stream:
        text = stream.read()
    block = re.search(r"set held \[dict get \{(.*?)\} \$constraint_mode\]", text, re.S)
    if not block:
        fail(f"{path}: no dict of held mode pin values")
    held = {}
    for mode, values in re.findall(r"(\w+) \{([^}]*)\}", block.group(1)):
        words = values.split()
        held[mode] = dict(zip(words[0::2], words[1::2]))
    if not held or any(len(values) != 3 for values in held.values()):
        fail(f"{path}: cannot read the held mode pin values from {block.group(1)!r}")
    functional = re.search(r'set functional \[expr \{\$constraint_mode ne "(\w+)"\}\]', text)
    period = re.search(r"create_clock -name core_clk -period \[expr \{\$functional \? ([\d.]+) : ([\d.]+)\}\]", text)
    if not functional or not period:
        fail(f"{path}: cannot read the core clock period of each mode")
    megahertz = {mode: 1000.0 / float(period.group(2 if mode == functional.group(1) else 1)) for mode in held}
    return held, megahertz


# SCAN CHAINS
# Chain k leaves through u_scan_out<k>'s mux. Walking back from the mux's scan input through the flops'
# scan data pins, the lockup latches and the buffers reaches the chain's input pad; before stitching the
# mux takes that pad's net directly. Walking forward from the mux output reaches the output pad; an antenna
# diode on the way is not a load (run 068 put one on scan_out10's net).
def driver_of(net):
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def chain_input_pad(mux):
    net = mux.findITerm("A1").getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if inst.getMaster().isPad():
            return inst
        if master.startswith("sg13g2_sdf"):
            net = inst.findITerm("SCD").getNet()
        elif master.startswith("sg13g2_dll"):
            net = inst.findITerm("D").getNet()
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    fail(f"the scan chain of {mux.getName()} cannot be traced back to a pad")


def chain_output_pad(mux):
    net = mux.findITerm("X").getNet()
    for _ in range(100):
        loads = [term for term in net.getITerms() if term.isInputSignal()
                 and not term.getInst().getMaster().getName().startswith("sg13g2_antenna")]
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        if inst.getMaster().isPad():
            return inst
        outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
        if len(outputs) != 1:
            break
        net = outputs[0].getNet()
    fail(f"the output of {mux.getName()} does not reach exactly one pad")


def scan_chains(block):
    uses = {}
    for inst in block.getInsts():
        match = re.search(r"u_scan_out(\d+)\.u_mux$", inst.getName())
        if not match:
            continue
        chain = int(match.group(1))
        for pad, end in ((chain_input_pad(inst), "in"), (chain_output_pad(inst), "out")):
            if pad.getName() in uses:
                fail(f"pad {pad.getName()} serves two chains")
            uses[pad.getName()] = f"chain {chain} {end}"
    if not uses:
        fail("no scan output mux (u_scan_out<k>.u_mux) in the database")
    return uses


# PAD GEOMETRY
def transformed(inst, box):
    transform = inst.getTransform()
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    return (min(point.x() for point in corners), min(point.y() for point in corners),
            max(point.x() for point in corners), max(point.y() for point in corners))


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def bond_layer_shapes(inst):
    for term in inst.getMaster().getMTerms():
        for pin in term.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == BOND_LAYER:
                    yield term, box


def pad_pin(inst):
    """The pad cell's pin on its outer edge, where the bond pad meets it, and that pin's shape in the die."""
    found = [(term, transformed(inst, box)) for term, box in bond_layer_shapes(inst) if box.yMin() == 0]
    if len(found) != 1:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(found)} {BOND_LAYER} pin shapes on its outer edge, expected one")
    return inst.findITerm(found[0][0].getName()), found[0][1]


# The kit's pad cells hold no bond pad. place_bondpad puts a bondpad_70x70 cover cell against each pad's
# outer pin, and that cell's TopMetal2 pin shape is the bond pad whose centre the pinout gives.
def bond_shapes(block):
    return [(inst, transformed(inst, box)) for inst in block.getInsts() if inst.getMaster().getType() == "COVER"
            for _, box in bond_layer_shapes(inst)]


def ring_position(pad):
    """Sort key for counter-clockwise order from the south-west corner."""
    along = {"south": pad["x"], "east": pad["y"], "north": -pad["x"], "west": -pad["y"]}[pad["side"]]
    return SIDES.index(pad["side"]), along


def side_of(box, die):
    distances = {
        "south": box[1] - die.yMin(),
        "east": die.xMax() - box[2],
        "north": die.yMax() - box[3],
        "west": box[0] - die.xMin(),
    }
    return min(distances, key=distances.get)


# MODE USE
# Text from the Pins and Test modes sections of the interface document and the Test modes section of the
# integration notes, for the pins that the pin table does not describe in every mode.
FUNC_USE = {"alarm": "error summary", "bist_done": "low"}
SCAN_USE = {"rst_n": "reset of every flop", "link_tx_clk": "held low", "host_tx_clk": "held low",
            "link_tx_frame": "no result", "host_tx_frame": "no result", "alarm": "no result", "bist_done": "no result"}
BIST_USE = {"rst_n": "its release starts the test", "alarm": "BIST failure", "bist_done": "BIST finished",
            "link_tx_frame": "low", "host_tx_frame": "low"}


def mode_uses(pin, use, held, megahertz, chain_use):
    if pin in held["func"]:
        return tuple(f"held {held[mode][pin]}" for mode in ("func", "scan", "bist"))
    if pin == "core_clk":
        return (use, f"shift clock, {megahertz['scan']:.1f} MHz", f"core clock, {megahertz['bist']:.1f} MHz")
    func = FUNC_USE.get(pin, use.split(";")[0])
    return (func, chain_use or SCAN_USE.get(pin, "not used"), BIST_USE.get(pin, "idle"))


SUPPLY_USE = {"VDD": "core supply", "VSS": "core ground", "IOVDD": "pad ring supply", "IOVSS": "pad ring ground"}


def notch_corner(block):
    """The L's inner corner: where its north edge ends and where its east edge ends."""
    points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    top = max(y for _, y in points)
    right = max(x for x, _ in points)
    notch_x = max(x for x, y in points if y == top)
    notch_y = max(y for x, y in points if x == right)
    if notch_x >= right or notch_y >= top:
        fail("the core area is not an L with a notch at its north-east corner")
    return notch_x, notch_y


def main():
    parser = argparse.ArgumentParser(description="Writes the chip's pinout from a database with its pad ring.")
    parser.add_argument("database")
    parser.add_argument("--run", required=True, help="name of the run that built the database, e.g. 'run 040'")
    parser.add_argument("--out", default="doc/pinout.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--constraints", default="flow/constraints/orizaba_common.sdc")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("--run must name the run")

    try:
        pins, _ = interface_pins(arguments.interface)
    except (OSError, ValueError) as error:
        fail(str(error))
    held, megahertz = mode_constraints(arguments.constraints)

    block = read_block(arguments.database)
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    chain_uses = scan_chains(block)
    bonds = bond_shapes(block)

    # PADS
    # Number, side and order come from the pad instances' places, pin and direction from the chip's port on
    # the pad pin's net (a supply pad's pin is its rail), and cell, bond pad and rail from the pad's master
    # and the nets on its pins. The func column is the use column of the interface document's pin table.
    # The scan and bist columns come from the mode constraints (held mode pins, core clock period), the
    # chains stitched in the database and the texts under MODE USE.
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in SIGNAL_PAD_TYPES + ("PAD_POWER",):
            continue
        term, pin_box = pad_pin(inst)
        net = term.getNet()
        if net is None:
            fail(f"the pad pin {term.getMTerm().getName()} of {inst.getName()} is not connected")
        touching = [(bond, box) for bond, box in bonds if touches(box, pin_box)]
        if len(touching) != 1:
            fail(f"{len(touching)} bond pads touch the pad pin of {inst.getName()}, expected one")
        bond, bond_box = touching[0]
        bond_nets = {bond_term.getNet().getName() for bond_term in bond.getITerms() if bond_term.getNet() is not None}
        if bond_nets != {net.getName()}:
            fail(f"bond pad {bond.getName()} is on {sorted(bond_nets)}, its pad pin on {net.getName()}")

        if master.getType() == "PAD_POWER":
            name = net.getName()
            direction = "supply"
            rail = name
            uses = (SUPPLY_USE.get(name, "supply"),) * 3
        else:
            ports = list(net.getBTerms())
            if len(ports) != 1:
                fail(f"the pad pin of {inst.getName()} reaches {len(ports)} ports, expected one")
            name = ports[0].getName()
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[ports[0].getIoType()]
            rails = [inst.findITerm(rail_pin) for rail_pin in ("iovdd", "iovss")]
            if None in rails or any(rail_term.getNet() is None for rail_term in rails):
                fail(f"{inst.getName()} has no iovdd and iovss nets")
            rail = ", ".join(rail_term.getNet().getName() for rail_term in rails)
            if name not in pins:
                fail(f"port {name} is not in the pin table of {arguments.interface}")
            uses = mode_uses(name, pins[name][2], held, megahertz, chain_uses.get(inst.getName()))

        box = inst.getBBox()
        side = side_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()), die)
        centre = ((bond_box[0] + bond_box[2]) / 2 / micron, (bond_box[1] + bond_box[3]) / 2 / micron)
        size = ((bond_box[2] - bond_box[0]) / micron, (bond_box[3] - bond_box[1]) / micron)
        pads.append({"pin": name, "dir": direction, "side": side, "cell": master.getName(), "x": centre[0],
                     "y": centre[1], "bond": size, "rail": rail, "uses": uses})

    # ORDER
    pads.sort(key=ring_position)

    # DOCUMENT
    notch_x, notch_y = notch_corner(block)
    bond_sizes = sorted({"{:g} x {:g} um".format(*sorted(pad["bond"])) for pad in pads})
    counts = {}
    for pad in pads:
        key = pad["pin"] if pad["dir"] == "supply" else "signal"
        counts[key] = counts.get(key, 0) + 1
    header = ["no.", "pin", "dir", "side", "cell", "x (um)", "y (um)", "rail", "func", "scan", "bist"]
    rows = [[str(number), pad["pin"], pad["dir"], pad["side"], pad["cell"], f"{pad['x']:.2f}", f"{pad['y']:.2f}",
             pad["rail"], *pad["uses"]] for number, pad in enumerate(pads, start=1)]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    stage_file = "/".join(os.path.normpath(arguments.database).split(os.sep)[-2:])
    paragraphs = [
        f"The die is {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um and carries {len(pads)} pads: "
        f"{counts.get('signal', 0)} signal pads, {counts.get('VDD', 0)} VDD and {counts.get('VSS', 0)} VSS pads "
        f"for the core, and {counts.get('IOVDD', 0)} IOVDD and {counts.get('IOVSS', 0)} IOVSS pads for the pad ring. "
        "The pads are numbered counter-clockwise from the south-west corner: the south side from west to east, "
        "the east side from south to north, the north side from east to west and the west side from north to south.",
        f"Every pad has a bond pad ({' or '.join(bond_sizes)}) on {BOND_LAYER} outside its pad cell, against the "
        "cell's pad pin, and x and y give the bond pad's centre from the die's lower-left corner. The rail of a "
        "supply pad is the net on its pad pin, and that of a signal pad the pad ring nets on its iovdd and iovss "
        "pins. "
        f"The core's notch has its corner at ({notch_x / micron:.2f}, {notch_y / micron:.2f}) um "
        "and reaches the pad ring.",
        "The mode columns give each pin's use in the functional (``func``), scan shift (``scan``) and memory "
        "BIST (``bist``) modes. A mode pin shows the value at which that mode's constraints hold it, although "
        "``scan_en`` is high only to shift. Scan chain k enters and leaves on the pins marked ``chain k in`` and "
        "``chain k out``.",
    ]
    text = [
        f".. Generated by flow/scripts/pinout.py (make pinout) from {stage_file} of {arguments.run.strip()}.",
        "   Do not edit: regenerate it from the run's database.",
        "",
        "Orizaba-D2D pinout",
        "==================",
        "",
        *[textwrap.fill(paragraph, 110) + "\n" for paragraph in paragraphs],
        "Pads",
        "----",
        "",
        border,
        line(header),
        border,
        *[line(row) for row in rows],
        border,
        "",
    ]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(text))
    print(f"wrote {arguments.out}: {len(pads)} pads from {arguments.database} ({arguments.run.strip()})")


if __name__ == "__main__":
    # odb exists only under OpenROAD's Python, and the check imports the table reader from here.
    import odb
    from congestion_picture import read_block
    main()
