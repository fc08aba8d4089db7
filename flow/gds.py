import os
import sys

import pya

# inputs from klayout -rd
def_path = os.path.abspath(def_file)
gds_path = os.path.abspath(gds_file)
lyt_path = os.path.abspath(lyt_file)
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
cell_gds_paths = [os.path.abspath(path) for path in cell_gds_files.split()]

# The technology's LEF paths would count from the DEF's folder, and a LEF
# that is not found costs every via with only a warning, so all are given
# here with absolute paths.
technology = pya.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: read {def_path}, top cell {top.name}")

# the LEF abstracts make way for the cells' own layouts, vias stay
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    abstracts.add(cell.name)

for path in cell_gds_paths:
    layout.read(path)
    print(f"gds: merged {path}")

missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# pins on datatype 16 are copied to datatype 20, so the metal reaches them
copied = 0
for layer_number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
print(f"gds: {copied} pin shapes copied to drawing")

# The router can close a ring of one net's wires and via pads around a hole
# smaller than the kit's least hole area (m1.7 to m5.7), which it does not
# check. Such holes are filled with the same metal: the ring is one net, so
# the fill joins nothing new. Holes up to twice the least area are filled.
least_hole = {68: 0.14, 69: 0.14, 70: 0.2, 71: 0.2, 72: 0.14}
dbu_area = layout.dbu * layout.dbu
for layer_number, area in least_hole.items():
    drawing = layout.layer(layer_number, 20)
    metal = pya.Region(top.begin_shapes_rec(drawing))
    holes = metal.holes().with_area(0, int(2 * area / dbu_area))
    top.shapes(drawing).insert(holes)
    print(f"gds: {holes.count()} holes under {2 * area:.2f} um2 filled on layer {layer_number}/20")

# only the design's own tree goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_path, save)
print(f"gds: wrote {gds_path}")
