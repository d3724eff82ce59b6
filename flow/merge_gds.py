# GDS of the routed slice

import os
import re
import sys

import pya

# Values given with -rd on the command line
def_path = globals()["def_file"]
gds_path = globals()["gds_file"]
top_name = globals()["top"]
empty_pattern = re.compile(globals().get("allow_empty", "^$"))

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["R", "L", "SL"]
memories = ["fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32"]

# Read the DEF with every LEF named by its full path, because the
# technology file counts its own LEF paths from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lef_files += [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"merge: reading {def_path}")
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge: no cell {top_name} in {def_path}")

# Empty every cell but the vias, then take the cells' layouts from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
    print(f"merge: reading {path}")
    layout.read(path)

# Copy the design's own tree into a new layout, leaving the kit's other cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Every cell must have a layout, except the memories that the kit ships without one
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_pattern.match(cell.name):
            print(f"merge: {cell.name} has no layout, allowed")
        else:
            print(f"merge: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"merge: error, {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"merge: {errors} errors, no GDS written")
merged.write(gds_path)
print(f"merge: wrote {gds_path}")
