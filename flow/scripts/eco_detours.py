# Plans repeaters along the routed wires of long signal nets, for an ECO round (eco_repair.tcl sources
# the plan). Run as: openroad -python eco_detours.py DB PLAN REPORT MODE
#
# MODE detours: long nets and clock sinks (below); MODE sramnets: the nets into and out of the SRAMs,
# whose pins allow less (MACRO_MIN_PATH_UM and MACRO_DRIVE_MAX_WIRE_UM), and no clock sinks.
#
# Why: the resizer buffers a net along its Steiner tree, which crosses the SRAMs, while the router, which
# may not cross an SRAM on Metal2 to Metal5, takes the net round the SRAM row. On run 031's routes
# receive bank 1's A_BIST_ADDR[5] was driven from the south side of the bank, and its wire ran 4.1 mm
# round the SRAM row to the bank's pins on its north edge (0.62 pF, 2.42 ns of slew at the slow corner,
# 0.595 ns allowed).
# Here each net's routed wire is read as a graph, the tree of shortest wire paths from the driver to its
# loads is taken, and walking up from the loads a repeater is placed wherever the wire below the last one
# reaches MAX_WIRE_UM. A repeater drives the loads and repeaters below it.
#
# The plan is Tcl for eco_repair.tcl: one insert_repeater a repeater, from the driver down, each naming
# the original loads below it. The report lists each net with its longest routed path and its Manhattan
# distance, and the nets whose wire, read so, does not reach every load (those are left alone).
import heapq
import os
import sys

import odb

MAX_WIRE_UM = 900
# A net is planned when its longest routed path from the driver to a load exceeds this (um), or, for a
# net into an SRAM, whose pins allow 0.595 ns of slew at the slow corner, 1,200 um: on run 033's routes
# replay bank 3's A_DIN[39] saw 0.64 ns at the end of 1.46 mm.
MIN_PATH_UM = float(os.environ["DETOUR_MIN_PATH_UM"])
MACRO_MIN_PATH_UM = 1200
# An SRAM output whose tree has more wire than this (um) gets a repeater this far (um) from its pin:
# on run 033 replay bank 0's A_DOUT[50] drove 68 fF (64 allowed) through 267 um of wire, and 22 outputs had
# 200 um or more.
MACRO_DRIVE_MAX_WIRE_UM = 200
MACRO_REPEATER_UM = 20
BUFFER = "sg13g2_buf_8"
STEP_DBU = 20000  # long segments are cut into pieces of 20 um (the database has 1000 units a um)

db_path, plan_path, report_path, mode = sys.argv[1:5]
assert mode in ("detours", "sramnets"), f"unknown mode {mode}"
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def wire_edges(wire):
    """Segments of a routed wire as pairs of (x, y) points; vias join layers at one point."""
    edges = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    points = {}
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return edges
        if op == odb.dbWireDecoder.PATH:
            last = None
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            # A branch starts at a point met before, named by its id.
            last = points.get(decoder.getJunctionValue())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and last != point:
                edges.append((last, point))
            last = point
            points[decoder.getJunctionId()] = point


def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def build_graph(edges):
    graph = {}

    def link(a, b, length):
        graph.setdefault(a, []).append((b, length))
        graph.setdefault(b, []).append((a, length))

    # A wire that ends on another's side joins it there (a T junction): cut segments at such points.
    by_x, by_y = {}, {}
    for a, b in edges:
        for point in (a, b):
            by_x.setdefault(point[0], set()).add(point[1])
            by_y.setdefault(point[1], set()).add(point[0])
    for a, b in edges:
        if a[0] == b[0]:
            low, high = sorted((a[1], b[1]))
            cuts = sorted({a[1], b[1]} | {y for y in by_x.get(a[0], ()) if low < y < high})
            stops = [(a[0], y) for y in cuts]
        else:
            low, high = sorted((a[0], b[0]))
            cuts = sorted({a[0], b[0]} | {x for x in by_y.get(a[1], ()) if low < x < high})
            stops = [(x, a[1]) for x in cuts]
        for start, end in zip(stops, stops[1:]):
            length = abs(start[0] - end[0]) + abs(start[1] - end[1])
            pieces = max(1, length // STEP_DBU)
            previous = start
            for k in range(1, pieces + 1):
                point = (start[0] + (end[0] - start[0]) * k // pieces, start[1] + (end[1] - start[1]) * k // pieces)
                link(previous, point, abs(point[0] - previous[0]) + abs(point[1] - previous[1]))
                previous = point
    return graph


def nearest(graph, point):
    return min(graph, key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1]))


def shortest_tree(graph, root):
    distance = {root: 0}
    parent = {root: None}
    queue = [(0, root)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, length in graph[node]:
            if d + length < distance.get(other, 1 << 62):
                distance[other] = d + length
                parent[other] = node
                heapq.heappush(queue, (d + length, other))
    return distance, parent


plan = []
report = []
serial = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL",) or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    if len(drivers) != 1 or not loads or net.getBTerms():
        continue
    if any(t.getInst().getMaster().isPad() or t.getMTerm().getSigType() == "CLOCK" for t in drivers + loads):
        continue
    if drivers[0].getInst().getName().startswith(("clkbuf", "clkload")):
        continue
    edges = wire_edges(wire)
    if not edges:
        continue
    graph = build_graph(edges)
    # Wires that end on one pin's shapes at different points are joined through the pin.
    for t in drivers + loads:
        box = t.getBBox()
        inside = [p for p in graph if box.xMin() - 1000 <= p[0] <= box.xMax() + 1000
                  and box.yMin() - 1000 <= p[1] <= box.yMax() + 1000]
        for a, b in zip(inside, inside[1:]):
            graph[a].append((b, 0))
            graph[b].append((a, 0))
    root = nearest(graph, pin_point(drivers[0]))
    distance, parent = shortest_tree(graph, root)
    load_nodes = {}
    for t in loads:
        node = nearest(graph, pin_point(t))
        if node not in distance:
            report.append(f"{net.getName()}: load {t.getInst().getName()} not reached by the wire, left alone")
            load_nodes = None
            break
        load_nodes.setdefault(node, []).append(t)
    if not load_nodes:
        continue
    longest = max(distance[n] for n in load_nodes)
    to_macro = any(t.getInst().getMaster().isBlock() for t in loads)
    from_macro = drivers[0].getInst().getMaster().isBlock()
    if mode == "detours":
        limit, from_macro = MIN_PATH_UM, False
    else:
        limit = MACRO_MIN_PATH_UM if to_macro else float("inf")
    if longest < limit * dbu and not from_macro:
        continue
    # The tree that reaches the loads, and the wire below each node.
    children = {}
    for node in load_nodes:
        while parent[node] is not None:
            up = parent[node]
            kids = children.setdefault(up, set())
            if node in kids:
                break
            kids.add(node)
            node = up
    # Children before parents: the breadth-first order from the driver, reversed.
    order = [root]
    for node in order:
        order.extend(sorted(children.get(node, ())))
    order.reverse()
    below = {}
    pins_below = {}
    tree_below = {}
    repeaters = []
    for node in order:
        wire_below = 0
        tree = 0
        pins = [pin_name(t) for t in load_nodes.get(node, [])]
        for kid in children.get(node, ()):
            wire_below += below[kid] + distance[kid] - distance[node]
            tree += tree_below[kid] + distance[kid] - distance[node]
            pins += pins_below[kid]
        if longest >= limit * dbu and wire_below >= MAX_WIRE_UM * dbu and node != root:
            serial += 1
            repeaters.append((f"detour_{serial}", node, pins))
            wire_below = 0
        below[node], pins_below[node], tree_below[node] = wire_below, pins, tree
    # An SRAM output drives at most 64 fF: where its wire is long, a repeater takes the loads a few um
    # from the pin, at the first point of the tree that far along.
    if from_macro and tree_below[root] >= MACRO_DRIVE_MAX_WIRE_UM * dbu:
        near = [n for n in order if distance[n] >= MACRO_REPEATER_UM * dbu]
        if near:
            node = min(near, key=lambda n: (distance[n], n))
            serial += 1
            repeaters.append((f"detour_{serial}", node, pins_below[node]))
    if not repeaters:
        continue
    dx, dy = pin_point(drivers[0])
    manhattan = max(abs(n[0] - dx) + abs(n[1] - dy) for n in load_nodes)
    report.append(f"{net.getName()} longest {longest / dbu:.0f} um manhattan {manhattan / dbu:.0f} um "
                  f"wire {tree_below[root] / dbu:.0f} um loads {len(loads)} repeaters {len(repeaters)}"
                  f"{' (to an SRAM)' if to_macro else ''}{' (from an SRAM)' if from_macro else ''}")
    # Inserted from the driver down: a repeater takes every original load below it, and one further down
    # then takes its share from that repeater's new net.
    for name, node, pins in sorted(repeaters, key=lambda r: distance[r[1]]):
        names = " ".join("{" + pin + "}" for pin in pins)
        plan.append(f"insert_repeater {name} {node[0] / dbu:.3f} {node[1] / dbu:.3f} {{{names}}}")

# CLOCK SINKS ROUND AN SRAM
# The tree builder hangs a register on the nearest leaf by straight distance. Where an SRAM lies between,
# the leaf's wire runs round it: on run 031's routes u_core.replay_data_out[145] saw 202 ps of clock slew
# at the typical corner (150 ps allowed). Such a register moves to the nearest leaf of the same clock
# root, with fewer than eight loads (the kit's fanout limit), whose driver it sees without an SRAM between.
MOVE_RATIO = 2.0
MIN_CLOCK_PATH_UM = 200
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def crosses_macro(a, b):
    xl, xh = sorted((a[0], b[0]))
    yl, yh = sorted((a[1], b[1]))
    return any(m.xMin() < xh and m.xMax() > xl and m.yMin() < yh and m.yMax() > yl for m in macros)


def driver_of(net):
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def clock_root(net):
    """The first cell up the chain of buffers from a clock net: a clock gate, a mux or the pad."""
    seen = 0
    while seen < 64:
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith("sg13g2_buf_"):
            return inst.getName()
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        net = inputs[0].getNet()
        seen += 1
    return None


leaves = []
for net in block.getNets() if mode == "detours" else ():
    if net.getWire() is None:
        continue
    driver = driver_of(net)
    if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_buf_"):
        continue
    sinks = [t for t in net.getITerms() if t.isInputSignal() and t.getMTerm().getSigType() == "CLOCK"]
    if sinks and not net.getBTerms():
        leaves.append((net, driver, sinks))
roots = {net.getName(): clock_root(net) for net, _, _ in leaves}
load_count = {net.getName(): sum(1 for t in net.getITerms() if t.isInputSignal()) for net, _, _ in leaves}
moves = []
for net, driver, sinks in leaves:
    graph = build_graph(wire_edges(net.getWire()))
    if not graph:
        continue
    origin = pin_point(driver)
    distance, _ = shortest_tree(graph, nearest(graph, origin))
    for sink in sinks:
        point = pin_point(sink)
        path = distance.get(nearest(graph, point))
        straight = abs(point[0] - origin[0]) + abs(point[1] - origin[1])
        if path is None or path < MIN_CLOCK_PATH_UM * dbu or path < MOVE_RATIO * straight:
            continue
        choices = []
        for other, other_driver, _ in leaves:
            name = other.getName()
            if other == net or roots[name] != roots[net.getName()] or load_count[name] >= 8:
                continue
            there = pin_point(other_driver)
            gap = abs(there[0] - point[0]) + abs(there[1] - point[1])
            if gap < path and not crosses_macro(there, point):
                choices.append((gap, name))
        if not choices:
            report.append(f"clock sink {sink.getInst().getName()} on {net.getName()} path {path / dbu:.0f} um: no leaf")
            continue
        gap, name = min(choices)
        load_count[name] += 1
        load_count[net.getName()] -= 1
        moves.append(f"move_clock_sink {{{pin_name(sink)}}} {{{name}}}")
        report.append(f"clock sink {sink.getInst().getName()} on {net.getName()} path {path / dbu:.0f} um "
                      f"straight {straight / dbu:.0f} um: to {name}, {gap / dbu:.0f} um from its driver")
plan += moves

with open(plan_path, "w") as handle:
    handle.write("# Repeaters along long routed nets, written by eco_detours.py\n")
    handle.write("\n".join(plan) + "\n")
with open(report_path, "w") as handle:
    handle.write("\n".join(report) + "\n")
print(f"eco_detours: {len(plan) - len(moves)} repeaters planned, {len(moves)} clock sinks moved")
