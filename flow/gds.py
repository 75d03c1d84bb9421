import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:]
platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
top_name = os.environ["DESIGN_NAME"]

# LAYOUT FROM THE DEF
# The LEF files are named here with full paths. The technology file names them relative to the DEF's folder,
# and a DEF read from elsewhere would lose its vias with warnings only.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]
lefdef.read_lef_with_def = False
# Placement blockages and regions would land on layers that the kit does not have.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
cell_gds = [os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
            os.path.join(kit, "sky130_sram_macros", "gds", os.environ["SRAM_MASTER"] + ".gds")]
for path in cell_gds:
    layout.read(path)

# PIN SHAPES
# The reader puts the block's pins on the pin datatype (16) alone, so the metal that the wires end on is missing
# from the drawing datatype (20). Each pin shape is copied to drawing, and the pin layer is kept for the labels.
copied = 0
for metal in (68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape.polygon)
            copied += 1
print(f"pin shapes copied to drawing: {copied}")

# TOP CELL ONLY
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"wrote {gds_file} with {output.cells()} cells")
