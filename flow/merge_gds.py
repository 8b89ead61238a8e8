# GDS merge of the final DEF with the cell layouts

import re
import sys

import pya

# KLayout passes the arguments (-rd NAME=VALUE) as globals
arguments = globals()
in_def, out_gds, top_name = arguments["in_def"], arguments["out_gds"], arguments["top"]
lef_files, gds_files = arguments["lefs"].split(), arguments["gds"].split()
allow_empty = arguments.get("allow_empty", "")

# Read the DEF with the platform's layer map, and the LEFs by absolute path, since the technology
# file would look for them beside the DEF and drop the vias without them
technology = pya.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"reading {in_def}")
layout.read(in_def, options)
top_cell = layout.cell(top_name)

# Empty the cells that the LEFs made, keeping the vias, then fill them from the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    print(f"merging {path}")
    layout.read(path)

# Copy the design alone into a fresh layout, which leaves out the cells that no instance uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top_cell)

# Draw each top-level pin on its metal as well, so that the pin shapes belong to the wiring
for layer_index in list(merged.layer_indexes()):
    info = merged.get_info(layer_index)
    if info.datatype == 251:
        metal = merged.layer(info.layer, 0)
        merged_top.shapes(metal).insert(merged_top.shapes(layer_index))

# Every cell needs a layout of its own, except those that allow_empty names
errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"no layout, allowed: {cell.name}")
        else:
            print(f"ERROR: no layout for cell {cell.name}")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1

merged.write(out_gds)
print(f"wrote {out_gds}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
