"""Holds the synthesized netlist to three kept copies of the voted protocol state."""
import re
import sys

LANE_INSTANCES = ("u_lane0", "u_lane1", "u_lane2")
STATE_BITS = 74


def modules_of(text):
    found = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        found[match.group(1).lstrip("\\")] = match.group(2)
    return found


def cells_of(body):
    return re.findall(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(", body, re.M)


def main(path):
    text = open(path).read()
    modules = modules_of(text)
    lane_modules = [name for name in modules if re.fullmatch(r"(\$paramod\S*)?protocol_state_lane\S*", name)]
    if not lane_modules:
        print(f"FAIL: no protocol_state_lane module in {path}; synthesis flattened the voted lanes")
        return 1

    failures = 0
    for name in lane_modules:
        cells = [cell for cell, _ in cells_of(modules[name]) if cell.startswith("sg13g2_")]
        flops = [cell for cell in cells if re.match(r"sg13g2_s?dfrbp", cell)]
        logic = len(cells) - len(flops)
        print(f"{name}: {len(flops)} flops, {logic} other cells")
        if len(flops) < STATE_BITS:
            print(f"FAIL: {name} holds {len(flops)} flops, fewer than the {STATE_BITS} state bits")
            failures += 1
        if logic < STATE_BITS:
            print(f"FAIL: {name} has {logic} logic cells, too few for its own voter")
            failures += 1

    instances = {}
    for body in modules.values():
        for cell, instance in cells_of(body):
            instance = instance.lstrip("\\")
            if cell.lstrip("\\") in lane_modules:
                instances[instance] = cell
    for instance in LANE_INSTANCES:
        names = [name for name in instances if name.split(".")[-1] == instance]
        if len(names) != 1:
            print(f"FAIL: instance {instance} of the lane appears {len(names)} times")
            failures += 1
        else:
            print(f"{names[0]}: {instances[names[0]]}")
    extra = sorted(name for name in instances if name.split(".")[-1] not in LANE_INSTANCES)
    if extra:
        print(f"FAIL: unexpected lane instances {extra}")
        failures += 1

    print("LANES PASS" if failures == 0 else "LANES FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_lanes.py NETLIST")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
