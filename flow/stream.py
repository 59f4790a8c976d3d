# GDS merge

import os
import re
import sys

import pya

# inputs, given with -rd
top_name = design
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = cells.split()
may_be_empty = re.compile(allow_empty) if allow_empty else None

# Read the DEF against the cells' own layouts, so that every cell stays an instance. The LEF files
# are named in full, because the technology's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_resolution_mode = 2
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"cells from {path}: {library.cells()}")
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# A block's layout brings its own copies of the cells that the top uses too, named NAME$1 and so on.
# Place the top's cell in their stead wherever the two are drawn alike.
def shape_counts(cell):
    return [(layout.get_info(index).to_s(), cell.shapes(index).size()) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]

copies = {}
for cell in layout.each_cell():
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or not layout.has_cell(match.group(1)):
        continue
    original = layout.cell(match.group(1))
    if original.bbox() == cell.bbox() and shape_counts(original) == shape_counts(cell) and not original.child_cells() and not cell.child_cells():
        copies[cell.cell_index()] = original.cell_index()
parents = {parent for index in copies for parent in layout.cell(index).each_parent_cell()}
for parent in parents:
    for instance in layout.cell(parent).each_inst():
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
for index in copies:
    layout.delete_cell(index)
merged = len(copies)
print(f"merged {merged} copies of cells into the top's own")

# every cell placed must have a layout
errors = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if may_be_empty and may_be_empty.match(cell.name):
        print(f"no layout for {cell.name}, allowed")
    else:
        print(f"ERROR no layout for {cell.name}")
        errors += 1

# Copy the top's pin shapes from the pin datatype to the drawn one, which the rule deck reads.
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    if top.shapes(index).is_empty():
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    top.shapes(drawn).insert(top.shapes(index))
    print(f"copied {top.shapes(index).size()} pin shapes from {info.layer}/{pin_datatype} to {info.layer}/{drawn_datatype}")

# top cell and what it places, nothing else
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write beside the old layout and replace it at once, so that no reader meets a half-written file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out + ".partial", save_options)
os.replace(out + ".partial", out)
print(f"wrote {out}: {len(list(layout.each_cell()))} cells, {errors} without layout")
sys.exit(1 if errors else 0)
