import os
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given.
def fail(message):
    print(message, flush=True)
    sys.exit(1)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
top = "orizaba_chip"

# PHYSICAL VIEWS
# Layers follow the platform's stream map, which puts pin shapes on each metal's pin datatype.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "sg13g2_tech.lef",
        "sg13g2_stdcell.lef",
        "sg13g2_io.lef",
        "bondpad_70x70.lef",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    )
]
config.produce_pins = True
config.produce_lef_pins = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# CELL LAYOUTS
# The abstracts from LEF are emptied and the kit's layouts read in their place.
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.append(cell.name)
for name in (
    "sg13g2_stdcell.gds",
    "sg13g2_io.gds",
    "bondpad_70x70.gds",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.gds",
):
    layout.read(os.path.join(platform, "gds", name))

# Only the design's own tree is kept, since the kit's libraries hold many unused cells.
design = pya.Layout()
design.dbu = layout.dbu
design.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for name in abstracts:
    cell = design.cell(name)
    if cell is not None and cell.is_empty():
        print(f"ERROR: cell {name} has no layout")
        errors += 1
if errors:
    fail(f"{errors} errors while streaming {def_file}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
design.write(gds_file, options)
print(f"wrote {gds_file}")
