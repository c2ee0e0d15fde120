# Metal fill of Metal1 to Metal5

import sys
import time

import pya

# The kit's metal fill keeps 1.5 to 2 um between its 1 um squares, which gives
# at most 11 to 16% in open areas. The logic bands route only 15 to 24% of
# Metal2 to Metal5, so 800 um windows stayed under the 25% minimum and Metal2
# under the 35% global minimum. This fill puts 2 um squares 0.6 um apart in
# open areas, then 1 um squares 0.42 um apart in the gaps left. On Metal2 and
# Metal3 those gaps take rectangles of fill instead, since squares on a grid
# used only a third of the gaps between their routed wires. Rectangles on
# Metal4 and Metal5 would take them over the 60% global maximum.
LAYERS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
SPACE_TO_METAL = 0.42
TRANS_SPACE = 1.0
EDGE_INSET = 4.0
PATTERNS = [(2.0, 2.6), (1.0, 1.42)]
FILL_WIDTH = 1.0
FILL_SPACE = 0.42
TILE = 5.0
CUT = 0.005
GRID = 0.005
STRIP_LAYERS = ("Metal2", "Metal3")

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


def tile_cuts(box):
    cuts = pya.Region()
    step = micron(TILE)
    for x in range(box.left + step, box.right, step):
        cuts.insert(pya.Box(x, box.bottom, x + micron(CUT), box.top))
    for y in range(box.bottom + step, box.top, step):
        cuts.insert(pya.Box(box.left, y, box.right, y + micron(CUT)))
    return cuts


# Cut the gaps into rectangles that meet every fill rule
# The gaps are split into convex pieces, which are taken largest first. A
# rectangle within the fill spacing of one already taken gives up that side,
# so that any two are at least the fill spacing apart along one axis and none
# touches another at a corner. Each piece is first drawn in to the 5 nm
# drawing grid, since a piece cut beside a 45 degree edge can end off it (34
# Offgrid markers on Metal3 at the die's corner on run 33's layout). A
# rectangle narrower than the fill width after that is not drawn, nor is a
# slanted piece. A width check of merged strips
# after drawing missed parts of a strip that met only at a corner, whose edge
# pairs have no area and select nothing, and the kit's deck counts that corner
# as a width error (M2Fil.a1).
def fill_rectangles(gaps):
    space = micron(FILL_SPACE)
    width = micron(FILL_WIDTH)
    cell = micron(TILE) + 2 * space
    pieces = []
    dropped = 0
    grid = micron(GRID)
    for piece in gaps.decompose_convex_to_region(pya.Polygon.PO_any).each():
        box = piece.bbox()
        left = -(-box.left // grid) * grid
        bottom = -(-box.bottom // grid) * grid
        right = box.right // grid * grid
        top = box.top // grid * grid
        if piece.is_box() and right - left >= width and top - bottom >= width:
            pieces.append([left, bottom, right, top])
        else:
            dropped += 1
    pieces.sort(key=lambda b: (b[2] - b[0]) * (b[3] - b[1]), reverse=True)

    taken = {}
    rectangles = pya.Region()
    for left, bottom, right, top in pieces:
        for _ in range(8):
            conflict = None
            for gx in range(left // cell - 1, right // cell + 2):
                for gy in range(bottom // cell - 1, top // cell + 2):
                    for other in taken.get((gx, gy), ()):
                        dx = max(other[0] - right, left - other[2])
                        dy = max(other[1] - top, bottom - other[3])
                        if dx < space and dy < space:
                            conflict = other
                            break
                    if conflict:
                        break
                if conflict:
                    break
            if conflict is None:
                break

            # Give up the side that keeps the most area
            options = []
            if conflict[0] >= left:
                options.append((left, bottom, conflict[0] - space, top))
            if conflict[2] <= right:
                options.append((conflict[2] + space, bottom, right, top))
            if conflict[1] >= bottom:
                options.append((left, bottom, right, conflict[1] - space))
            if conflict[3] <= top:
                options.append((left, conflict[3] + space, right, top))
            options = [o for o in options if o[2] - o[0] >= width and o[3] - o[1] >= width]
            if not options:
                left = right
                break
            left, bottom, right, top = max(options, key=lambda o: (o[2] - o[0]) * (o[3] - o[1]))
        else:
            left = right
        if right - left < width or top - bottom < width:
            dropped += 1
            continue
        box = (left, bottom, right, top)
        for gx in range(left // cell, right // cell + 1):
            for gy in range(bottom // cell, top // cell + 1):
                taken.setdefault((gx, gy), []).append(box)
        rectangles.insert(pya.Box(left, bottom, right, top))
    return rectangles, dropped


def opened(region):
    half = micron(FILL_WIDTH / 2)
    return region.sized(-half).sized(half)


# Fill each layer around its own shapes
# Every square pattern starts at the origin, since a pattern aligned to each
# free area put the 1 um squares off the 5 nm grid (3.2 million Offgrid
# markers on Metal1, Metal3, Metal4 and Metal5 on run 09's GDS).
for number, name in LAYERS:
    start = time.time()
    metal = region_of(number, 0, name == "Metal5") + region_of(number, 2) + region_of(number, 22)
    keep_out = metal.sized(micron(SPACE_TO_METAL))
    keep_out += region_of(number, 23) + region_of(number, 24) + trans_keep_out
    if name != "Metal5":
        keep_out += macros.sized(micron(SPACE_TO_METAL))
    free = (inside - keep_out).merged()
    fill_layer = layout.layer(number, 22)
    patterns = PATTERNS[:1] if name in STRIP_LAYERS else PATTERNS
    squares = 0
    for size, pitch in patterns:
        cell = layout.create_cell(f"fill_{name.lower()}_{size:g}")
        cell.shapes(fill_layer).insert(pya.DBox(0.0, 0.0, size, size))
        remaining = pya.Region()
        top.fill_region(free, cell.cell_index(), pya.DBox(0.0, 0.0, pitch, pitch).to_itype(dbu),
                        pya.Point(0, 0), remaining, pya.Vector(), None)
        squares += sum(instance.cell_inst.size() for instance in top.each_inst()
                       if instance.cell_index == cell.cell_index())
        free = remaining
    strips = pya.Region()
    dropped = 0
    if name in STRIP_LAYERS:

        # Fill the gaps between wires with rectangles
        # The squares' remaining area touches their lower left edges, so the
        # squares themselves are kept out again at the fill spacing.
        placed = pya.Region(top.begin_shapes_rec(fill_layer))
        room = free - placed.sized(micron(FILL_SPACE))
        gaps = opened(room)
        strips, dropped = fill_rectangles(gaps - tile_cuts(gaps.bbox()))
        strip_cell = layout.create_cell(f"fill_{name.lower()}_strips")
        strip_cell.shapes(fill_layer).insert(strips)
        top.insert(pya.CellInstArray(strip_cell.cell_index(), pya.Trans()))
    print(f"metal fill: {name}, {squares} squares and {strips.count()} rectangles "
          f"({dropped} pieces too small or slanted) in {time.time() - start:.0f} s", flush=True)

# Write the stream without PCell context
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821, set by -rd
print(f"metal fill: wrote {output}", flush=True)  # noqa: F821
