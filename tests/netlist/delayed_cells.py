#!/usr/bin/env python3
import re
import sys

DELAY_NS = 0.1

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

modules = re.split(r"(?m)^(?=module )", text)
output = []
sequential = []
for module in modules:
    if re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", module, re.M) and module.startswith("module "):
        name = module.split()[1]
        # The kit's models have no delay without SDF, so a register behind a deeper clock tree would see
        # its neighbour's new value at the same edge. Each flop and latch output gets a small delay.
        module, count = re.subn(r"^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);",
                                rf"\1buf #({DELAY_NS}) (\2, int_fwire_\3);", module, flags=re.M)
        if count == 0 and not name.startswith(("sg13g2_lgcp", "sg13g2_slgcp")):
            sys.exit(f"no output buffer found in sequential cell {name}")
        sequential.append(name)
    output.append(module)

# The scan flops are what the netlist is made of, so their absence means the kit file changed.
for needed in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dllrq_1"):
    if needed not in sequential:
        sys.exit(f"{needed} not found among the sequential cells of {source}")

with open(target, "w") as handle:
    handle.write("".join(output))
print(f"{len(sequential)} sequential cells given a {DELAY_NS} ns output delay")
