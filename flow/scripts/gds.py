import os
import re
import sys

import pya

# Run as: klayout -zz -rd design_name=TOP -rd def_file=FILE.def -rd gds_file=FILE.gds -r gds.py
design_name = globals()["design_name"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]

# TECHNOLOGY
# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# read from anywhere else loses every via that the LEF defines, with a
# warning alone. The LEF files are therefore given here by absolute path. A
# relative path would also count from the DEF's folder, and a block whose
# LEF is not found comes in as a dummy macro without its size, so that a
# mirrored instance lands one block width away from its place.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
lef_files = [os.path.abspath(path) for path in lef_files]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"ERROR LEF file {path} is missing")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_name).cell_index()

# CELLS FROM THE PLATFORM
# The cells drawn from the LEF are emptied and filled from the platform's
# GDS, so every standard cell stays an instance of its own layout. Vias keep
# the shapes read from the LEF and the DEF.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for library in os.environ["GDS_FILES"].split():
    layout.read(library)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# CHECKS
errors = []
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in stream.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        errors.append(f"cell {cell.name} has no layout in the platform's GDS")
    if cell.name != design_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# Routed vias come in as VIA_ cells or as cut shapes in the top cell, and
# both are counted, on each cut layer that the router uses.
for name, number in [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45)]:
    layer = stream.find_layer(number, 0)
    count = 0
    if layer is not None:
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            if "_ASAP7_75t_" not in stream.cell(shapes.cell_index()).name:
                count += 1
            shapes.next()
    print(f"Cut layer {name}: {count} via shapes in the routing")
    if count == 0:
        errors.append(f"no {name} vias in the routing")

for error in errors:
    print(f"ERROR {error}")
if errors:
    sys.exit(1)

stream.write(gds_file)
print(f"Wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells")
