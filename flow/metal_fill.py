# Metal fill of Metal1 to Metal5

import sys
import time

import pya

# The kit's metal fill keeps 1.5 to 2 um between its 1 um squares, which gives
# at most 11 to 16% in open areas. The logic bands route only 15 to 24% of
# Metal2 to Metal5, so 800 um windows stayed under the 25% minimum and Metal2
# under the 35% global minimum. This fill uses larger squares at the rule's
# spacing: 2 um squares 0.6 um apart, then 1 um squares 0.42 um apart in the
# gaps left, each 0.42 um from other metal.
LAYERS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
SPACE_TO_METAL = 0.42
TRANS_SPACE = 1.0
EDGE_INSET = 4.0
PATTERNS = [(2.0, 2.6), (1.0, 1.42)]

layout = pya.Layout()
layout.read(input)  # noqa: F821, set by -rd
top = layout.top_cell()
dbu = layout.dbu


def micron(value):
    return round(value / dbu)


def region_of(layer, datatype, inside_macros=False):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if not inside_macros:
        shapes.unselect_cells("RM_IHPSG13_*")
    return pya.Region(shapes)


# Keep the fill out of the SRAMs
# Their arrays are dense on Metal1 to Metal4 already, and flattening them made
# each layer take minutes and 13 GB, so each macro's outline is kept out whole
# on Metal1 to Metal4, the layers that the macros use.
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())


# Find the area inside the seal ring
seal = region_of(39, 0).merged()
inside = seal.holes().sized(-micron(EDGE_INSET))
if inside.is_empty():
    print("metal fill: no seal ring in the layout")
    sys.exit(1)
trans_keep_out = region_of(26, 0).sized(micron(TRANS_SPACE)) + region_of(160, 0)

# Fill each layer around its own shapes
for number, name in LAYERS:
    start = time.time()
    metal = region_of(number, 0, name == "Metal5") + region_of(number, 2) + region_of(number, 22)
    keep_out = metal.sized(micron(SPACE_TO_METAL))
    keep_out += region_of(number, 23) + region_of(number, 24) + trans_keep_out
    if name != "Metal5":
        keep_out += macros.sized(micron(SPACE_TO_METAL))
    free = (inside - keep_out).merged()
    fill_layer = layout.layer(number, 22)
    squares = 0
    for size, pitch in PATTERNS:
        cell = layout.create_cell(f"fill_{name.lower()}_{size:g}")
        cell.shapes(fill_layer).insert(pya.DBox(0.0, 0.0, size, size))
        remaining = pya.Region()
        top.fill_region(free, cell.cell_index(), pya.DBox(0.0, 0.0, pitch, pitch).to_itype(dbu),
                        None, remaining, pya.Vector(), None)
        squares += sum(instance.cell_inst.size() for instance in top.each_inst()
                       if instance.cell_index == cell.cell_index())
        free = remaining
    print(f"metal fill: {name}, {squares} squares in {time.time() - start:.0f} s", flush=True)

# Write the stream without PCell context
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821, set by -rd
print(f"metal fill: wrote {output}", flush=True)  # noqa: F821
