import os
import pya

# inputs
# KLayout passes the settings of the make rule as global variables.
def_file = globals()["def_file"]
out_file = globals()["out_file"]
lef_files = [os.path.abspath(name) for name in globals()["lef_files"].split()]
gds_files = [os.path.abspath(name) for name in globals()["gds_files"].split()]
technology = pya.Technology()
technology.load(globals()["tech_file"])

# cell layouts
# Each LEF macro takes its layout from the GDS of the same name. A memory
# without a GDS stays an empty cell, which the sign-off decks treat as a black
# box.
macro_layouts = []
for name in gds_files:
    macro_layout = pya.Layout()
    macro_layout.read(name)
    macro_layouts.append(macro_layout)

options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# pins as metal
# The router takes pin shapes for metal, so each pin shape is also drawn on its
# metal layer, where the wires of the level above meet it.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

layout.write(out_file)
print(f"gds_merge: {out_file}, {len(list(top.each_inst()))} instances, top cell {top.name}")
