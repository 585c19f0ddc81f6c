# GDS merge of the top level
#
# Run as: klayout -zz -r flow/top/merge_gds.py -rd design_def=DEF
#   -rd out_gds=GDS -rd tech_file=LYT -rd lef_files="LEF ..."
#   -rd cell_gds="GDS ..." -rd block_gds="GDS ..." -rd allow_empty=REGEX

import re
import sys

import klayout.db as db

errors = 0


def fail(message):
    global errors
    print(f"merge_gds: error: {message}")
    errors += 1


def cell_region(layout, cell, layer_info):
    index = layout.find_layer(layer_info)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def same_cell(layout_a, cell_a, layout_b, cell_b):
    infos = {layout_a.get_info(i) for i in layout_a.layer_indexes()}
    infos |= {layout_b.get_info(i) for i in layout_b.layer_indexes()}
    for info in infos:
        a = cell_region(layout_a, cell_a, info)
        b = cell_region(layout_b, cell_b, info)
        if not (a ^ b).is_empty():
            return False
    return True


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

# Replace the standard cells' abstracts by their layouts
# Cells made from LEF hold only pins and obstructions; the library's GDS
# fills them. Vias made from the technology LEF keep their shapes.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)
    print(f"merge_gds: read {path}")
kit_cells = set()
for path in cell_gds.split():
    kit = db.Layout()
    kit.read(path)
    kit_cells |= {cell.name for cell in kit.each_cell()}

# Put each hardened block's own layout in place of its abstract
# The block's GDS brings its standard cells and its vias along. A standard
# cell is taken once, from the kit; a via of the block that has the name of
# one of the top's must have the same shapes, or the merge stops.
block_names = []
for path in block_gds.split():
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    name = block_top.name
    abstract = layout.cell(name)
    if abstract is None:
        fail(f"{path} holds {name}, which the design does not place")
        continue
    for cell in block.each_cell():
        if cell.name == name or cell.name in kit_cells:
            continue
        own = layout.cell(cell.name)
        if own is not None and not same_cell(layout, own, block, cell):
            fail(f"{cell.name} of {path} differs from the top's cell of that name")
    layout.rename_cell(abstract.cell_index(), f"{name}_abstract")
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    placed = layout.cell(name)
    moved = 0
    for parent in layout.each_cell():
        for inst in list(parent.each_inst()):
            if inst.cell_index == abstract.cell_index():
                inst.cell_index = placed.cell_index()
                moved += 1
    layout.delete_cell(abstract.cell_index())
    block_names.append(name)
    print(f"merge_gds: read {path}, {moved} instances of {name} take its layout")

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
            fail(f"{cell.name} has no layout")
    elif cell.name != top_name and cell.parent_cells() == 0:
        fail(f"{cell.name} is placed nowhere")
for name in block_names:
    if merged.cell(name) is None or merged.cell(name).is_empty():
        fail(f"block {name} is missing from the merged layout")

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
