# GDS merge of a routed level
#
# Run as: klayout -zz -r flow/route/merge_gds.py -rd design_def=DEF
#   -rd out_gds=GDS -rd tech_file=LYT -rd lef_files="LEF ..."
#   -rd cell_gds="GDS ..." -rd allow_empty=REGEX

import re
import sys

import klayout.db as db

errors = 0

# Read the routed design
# The LEF files are named in full, because the technology file gives them
# relative to the DEF's folder and a DEF read from elsewhere loses its vias.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(design_def, options)
top_name = layout.top_cell().name
print(f"merge_gds: read {design_def}, top cell {top_name}")

# Replace the cells' abstracts by their layouts
# Cells made from LEF hold only pins and obstructions; the library's GDS
# fills them. Vias made from the technology LEF keep their shapes.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)
    print(f"merge_gds: read {path}")

# Keep the design's own tree
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Check for cells without a layout
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"merge_gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"merge_gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"merge_gds: error: {cell.name} is placed nowhere")
        errors += 1

# Draw the pins in metal
# The DEF's pins come out on the pin datatype alone. Each is copied to the
# drawing datatype of its layer, so that a wire of the next level that lands
# anywhere on the pin meets metal.
pin_datatype = 251
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = merged.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()
print(f"merge_gds: {copied} pin shapes drawn in metal")

# Write the stream
# The stream carries no time stamp, so that the same layout gives the same
# file and a rebuild keeps the sign-off that was run on it.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out_gds, options)
print(f"merge_gds: wrote {out_gds} with {errors} errors")
sys.exit(1 if errors else 0)
