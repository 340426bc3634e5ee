# klayout -zz -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..." -r merge_gds.py
import sys

import pya

def_path = globals()["def"]
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# the technology's LEF paths count from the DEF's folder, so every LEF is given whole
config.lef_files = lefs.split()
config.read_lef_with_def = False

# cells from their GDS, not from LEF outlines
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
wanted = {layout.cell(index).name for index in top.called_cells()}

for path in gds.split():
    layout.read(path)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in wanted if layout.cell(name) is None or layout.cell(name).is_empty())
if empty:
    print(f"cells without a layout: {' '.join(empty[:20])}")
    sys.exit(1)

# pins are drawn on datatype 251 alone. A copy on the drawing datatype lets the top's wires
# end on metal
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype == 251 and info.layer in (40, 50, 60):
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(layout.layer(info))
        top.shapes(drawing).insert(shapes)
        copied += shapes.size()
print(f"{copied} pin shapes copied to the drawing layers")

# a DEF read without its vias' LEF gives a layout without cuts, with only a warning
cuts = 0
for number in (21, 25, 35, 45, 55):
    iterator = top.begin_shapes_rec(layout.layer(number, 0))
    while not iterator.at_end():
        cuts += 1
        iterator.next()
print(f"{cuts} via cuts from V1 to V5")
if cuts == 0:
    sys.exit(1)

# without time stamps, so that the same layout gives the same file, which a top's sign-off compares with
# the one its partitions' own runs judged
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"wrote {out}: {top.name}, {len(wanted)} cells")
