"""Routed DEF of nce_top to GDS, with the kit's cell and SRAM layouts merged in."""

import os
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
def_path = os.path.join(flow_dir, "final.def")
gds_path = os.path.join(flow_dir, "final.gds")
lyt_path = os.environ["FLOW_LYT"]
lef_paths = [os.path.abspath(path) for path in os.environ["FLOW_LEFS"].split()]
cell_gds_paths = os.environ["FLOW_GDS"].split()
top_name = "nce_top"

# Empty cells inside the SRAM views, which the kit ships that way
allowed_empty = ("RM_IHPSG13_2P_BITKIT_16x2_", "RM_IHPSG13_1P_BITKIT_16x2_")

# Cell layouts
cells = db.Layout()
for path in cell_gds_paths:
    cells.read(path)

# Reader settings
# The .lyt names its LEF and map files relative to the DEF's folder, and a
# LEF that is not found drops every via with no more than a warning. All
# paths are therefore given in full here.
technology = db.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt_path)), config.map_file)
config.macro_layouts = [cells]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_path} has no cell {top_name}")

# Checks
# Every placed cell must have a layout, and the signal vias must be there.
faults = []
used = set(top.called_cells())
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        faults.append(f"cell {cell.name} has no layout")

# Vias defined in the LEFs, which the signal wires use; the supply grid's
# via arrays are defined in the DEF and would be there without them.
lef_vias = set()
for path in lef_paths:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and not line[0].isspace() and words[0].upper() == "VIA":
                lef_vias.add("VIA_" + words[1])
signal_vias = 0
for instance in top.each_inst():
    if instance.cell.name in lef_vias:
        signal_vias += instance.size()
print(f"gds: {len(used)} cells and {signal_vias} signal vias under {top_name}")
if signal_vias == 0:
    faults.append("the top cell holds no signal via")

if faults:
    for fault in faults[:20]:
        print(f"gds: {fault}")
    sys.exit(f"gds: {len(faults)} faults, {gds_path} not written")

# Write the top cell and all below it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_path, save)
print(f"gds: wrote {gds_path}")
