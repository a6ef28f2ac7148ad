import os
import sys

import pya

inputs = {"lef": [], "gds": [], "empty": []}
with open(os.path.join(os.environ["BUILD_DIR"], "6_gds_inputs.txt")) as listing:
    for line in listing:
        key, value = line.split(None, 1)
        if key in inputs:
            inputs[key].append(value.strip())
        else:
            inputs[key] = value.strip()

technology = pya.Technology()
technology.load(inputs["layer_map"])
options = technology.load_layout_options
options.lefdef_config.lef_files = inputs["lef"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(inputs["def"], options)
top = layout.cell(inputs["design"])

# cells from the def are outlines only, the kit's gds gives their layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in inputs["gds"]:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(inputs["design"])
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name in inputs["empty"]:
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != inputs["design"] and cell.parent_cells() == 0:
        print(f"gds: error, {cell.name} is an orphan")
        errors += 1

merged.write(inputs["gds_out"])
print(f"gds: wrote {inputs['gds_out']} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
