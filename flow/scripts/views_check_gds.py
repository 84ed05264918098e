import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given.
def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


for name in ("gds", "width", "height"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
if not os.path.isfile(gds):
    fail(f"no file {gds}")

# LAYER NAMES
# The kit's layer properties name each layer and purpose.
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
with open(properties) as handle:
    text = handle.read()
names = {}
for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
    names[(int(layer), int(datatype))] = name
if not names:
    fail(f"no layer names in {properties}")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")

# TOP CELL AND BOX
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "orizaba_chip":
    fail(f"top cells {[cell.name for cell in tops]}, expected orizaba_chip alone")
top = tops[0]
box = top.dbbox()
print(f"figure top_cell {top.name}, {top.child_cells()} child cells")
print(f"figure box_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
if (box.left, box.bottom) != (0, 0) or abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
    fail(f"box {box} is not the die of {width} x {height} um at the origin")

# LAYERS
present = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.begin_shapes_rec(index).at_end():
        present.append((info.layer, info.datatype))
present.sort()
print(f"figure layers {len(present)}: " + " ".join(names.get(key, f"{key[0]}/{key[1]}") for key in present))

# SEAL RING AND FILL
seal = layout.cell("sealring")
if seal is None or not any(instance.cell.name == "sealring" for instance in top.each_inst()):
    fail("no seal ring cell placed in the top cell")
filled = [names.get(key, f"{key[0]}/{key[1]}") for key in present if names.get(key, "").endswith(".filler")]
print(f"figure fill {' '.join(filled)}")
for layer in ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
    if f"{layer}.filler" not in filled:
        fail(f"no {layer} fill")
print("PASS", flush=True)
