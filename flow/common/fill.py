import time

import klayout.db as db

# SETTINGS
# Given with -rd: input and output, and optionally seal, report and layers.
seal = globals().get("seal", "")
report = globals().get("report", "")
all_layers = ["activ", "metal1", "metal2", "metal3", "metal4", "metal5", "topmetal1", "topmetal2"]
layers = globals().get("layers", ",".join(all_layers)).split(",")
unknown = set(layers) - set(all_layers)
if unknown:
    raise RuntimeError(f"unknown fill layers {sorted(unknown)}")
started = time.time()


def log(text):
    with open("/proc/self/status") as status:
        memory = next(int(line.split()[1]) for line in status if line.startswith("VmRSS")) / 2**20
    print(f"[fill {time.time() - started:6.1f} s {memory:5.1f} GB] {text}", flush=True)


layout = db.Layout()
layout.read(input)
top = layout.top_cell()
log(f"read {input}, top cell {top.name}")


def um(value):
    return int(round(value / layout.dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# SEAL RING
# The ring goes flat into the design's own top cell, so the GDS keeps its one
# top cell and gains no cell that the database does not have.
if seal:
    ring = db.Layout()
    ring.read(seal)
    ring_top = ring.top_cell()
    ring_top.flatten(-1, True)
    for index in ring.layer_indexes():
        top.shapes(layout.layer(ring.get_info(index))).insert(ring_top.shapes(index))
    log(f"merged the seal ring of {seal}")

# CELLS
# A cell with a boundary (189/4) of at most two rows is a standard cell, one
# with a taller boundary (pads, SRAMs, partitions) is a macro and brings its
# own fill on Metal1 to Metal5. Cells without a boundary are the vias that
# the DEF reader makes, and bond pads: they count as wiring.
boundary_layer = layer(189, 4)
row_height = um(3.78)
cell_boxes = db.Region()
macro_boxes = db.Region()
standard_names = set()
macro_names = set()
for inst in top.each_inst():
    outline = inst.cell.bbox(boundary_layer)
    if outline.empty():
        continue
    cell_boxes.insert(inst.bbox())
    if outline.height() <= 2 * row_height:
        standard_names.add(inst.cell.name)
    else:
        macro_boxes.insert(inst.bbox())
        macro_names.add(inst.cell.name)
log(f"{cell_boxes.count()} cells of {len(standard_names)} standard masters, "
    f"{macro_boxes.count()} macros of {len(macro_names)} masters")


def drawn(number, datatype=0, skip=()):
    shapes = top.begin_shapes_rec(layer(number, datatype))
    for names in skip:
        for name in names:
            shapes.unselect_cells(name)
    return db.Region(shapes)


# FILL FRAME
# Fill stays inside the seal ring, 5 um clear of it (Seal.b asks 4.9 um for
# Activ). A block without a ring is filled to 5 um inside its boundary.
edge_seal = db.Region(top.shapes(layer(39))).merged()
if edge_seal.is_empty():
    boundary = db.Region(top.shapes(boundary_layer))
    frame = db.Region(boundary.bbox() if not boundary.is_empty() else top.bbox())
else:
    frame = edge_seal.holes()
frame = frame.sized(-um(5.0))
if seal and edge_seal.is_empty() or frame.is_empty():
    raise RuntimeError("no seal ring or no room inside it")
log(f"fill frame {frame.bbox().to_dtype(layout.dbu)}")

# A block's abstract obstructs only the extent of its cells, pins and wiring
# (write_abstract_lef -bloat_occupied_layers), and the top routes Metal1 to
# Metal5 in the margin between that extent and the boundary, unseen by the
# block's fill. So that fill stays 1 um inside the extent, as the top's fill
# stays 1 um outside a macro.
metal_frame = frame
if edge_seal.is_empty():
    extent = db.Box()
    for inst in top.each_inst():
        outline = inst.bbox(boundary_layer)
        extent += inst.bbox() if outline.empty() else outline
    for number in (8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134):
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None:
                extent += db.Region(top.shapes(index)).bbox()
    metal_frame = frame & db.Region(extent).sized(-um(1.0))
    log(f"metal fill frame {metal_frame.bbox().to_dtype(layout.dbu)}")


def keep_out(*parts):
    region = db.Region()
    for shapes, margin in parts:
        region += shapes.sized(um(margin)) if margin else shapes
    return region.merged()


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(db.DBox(*box).to_itype(layout.dbu))
    return cell


figures = []


def place(name, shapes, pitch, exclude):
    """Fills the frame outside exclude with the pattern on a grid anchored at
    the origin, and copies the tiles flat into the top cell."""
    cell = pattern(name, shapes)
    holder = layout.create_cell(name + "_array")
    holder.fill_region(frame, cell.cell_index(), cell.bbox(),
                       db.Vector(um(pitch[0]), 0), db.Vector(0, um(pitch[1])), db.Point(0, 0),
                       exclude_area=exclude)
    holder.flatten(-1, False)
    for number, datatype in {layer_pair for layer_pair, _ in shapes}:
        index = layer(number, datatype)
        top.shapes(index).insert(holder.shapes(index))
    tiles = holder.shapes(layer(*shapes[0][0])).size()
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(cell.cell_index())
    log(f"{name}: {tiles} tiles")
    figures.append((name, tiles))


# ACTIV AND GATPOLY
# No device layer may lie over a cell, so each instance's outline is a
# keep-out. Each tile holds an Activ square and a separate GatPoly L, 0.6 um
# apart. GatPoly fill never crosses Activ fill, so GFil.j has nothing to judge.
cells = (standard_names, macro_names)
if "activ" in layers:
    front_end_out = keep_out(
        (cell_boxes, 1.5), (drawn(41), 11.2),
        (drawn(1, skip=cells), 0.5), (drawn(1, 22, skip=cells), 0.5), (drawn(1, 23, skip=cells), 0),
        (drawn(5, skip=cells), 1.1), (drawn(5, 22, skip=cells), 1.0), (drawn(5, 23, skip=cells), 0),
        (drawn(6, skip=cells), 1.1),
        (drawn(7, 21, skip=cells), 1.1), (drawn(14, skip=cells), 1.1), (drawn(28, skip=cells), 1.1),
        (drawn(31, skip=cells), 1.1), (drawn(32, skip=cells), 1.1), (drawn(46, 21, skip=cells), 1.5),
        (drawn(26, skip=cells), 1.1))
    place("fill_activ", [
        ((1, 22), (0.0, 0.0, 3.2, 3.2)),
        ((5, 22), (3.8, 0.0, 4.6, 4.6)),
        ((5, 22), (0.0, 3.8, 3.8, 4.6)),
    ], (5.6, 5.6), front_end_out)

# METAL1 TO METAL5
# Fill keeps 0.45 um from drawn metal (MFil.c asks 0.42 um) and 0.45 um between
# tiles (MFil.b asks 0.42 um). Square tiles on one raster go into open ground
# first. Bars then go into the channels between wires, each pass with an origin
# of its own for every free polygon, down to the 1 um width of MFil.a1 and
# bars of 1.0 x 1.5 um; the kit's deck checks no least area for fill. With 0.5 um and
# 0.6 um and bars of at least 4 um2, the partition's Metal2 came to 29.48%
# (cluster-eco-4, the kit's density deck) and the top's global Metal2 to 32.53%
# against 35%; on the same layout these settings give 34.85% (own measurement of
# Metal2 drawing and fill over the partition's outline).
fill_space = 0.45
metal_clearance = 0.45
metal_tiles = [
    (3.0, 3.0), (5.0, 3.0), (3.0, 5.0), (5.0, 2.0), (2.0, 5.0), (5.0, 1.5), (1.5, 5.0),
    (5.0, 1.0), (1.0, 5.0), (4.0, 1.0), (1.0, 4.0), (3.0, 1.0), (1.0, 3.0), (2.0, 1.0),
    (1.0, 2.0), (1.5, 1.0), (1.0, 1.5),
]
metal_passes = [((width, height), (width + fill_space, height + fill_space),
                 db.Point(0, 0) if index == 0 else None)
                for index, (width, height) in enumerate(metal_tiles)]
rounds = 3

# The free area is scaled down to the kit's 5 nm drawing grid before the fill,
# because a per-polygon origin follows the polygon's vertices. The 3 nm shrink
# keeps the rounded outline inside the free area.
grid = 0.005
to_grid = db.ICplxTrans(layout.dbu / grid, 0, False, 0, 0)
from_grid = to_grid.inverted()


def fill_free(name, number, free):
    rest = free.sized(-um(0.003)).transformed(to_grid)
    holder = layout.create_cell(name + "_array")
    margin = db.Vector(int(round(fill_space / grid)), int(round(fill_space / grid)))
    masters = []
    for (width, height), (step_x, step_y), origin in metal_passes:
        cell = layout.create_cell(f"{name}_{len(masters)}")
        masters.append(cell)
        tile = db.Box(0, 0, int(round(width / grid)), int(round(height / grid)))
        cell.shapes(layer(number, 22)).insert(tile)
        row_step = db.Vector(int(round(step_x / grid)), 0)
        column_step = db.Vector(0, int(round(step_y / grid)))
        unfilled = db.Region()
        for _ in range(1 if origin else rounds):
            parts = db.Region()
            holder.fill_region(rest, cell.cell_index(), tile, row_step, column_step, origin,
                               parts, margin, unfilled)
            rest = parts
            if rest.is_empty():
                break
        rest += unfilled
    holder.flatten(-1, False)

    # The fill splits a free polygon at its narrow necks and gives every piece
    # an origin of its own, so tiles across a neck can end up closer than the
    # tile space. One tile of each such pair is dropped.
    tiles = db.Region(holder.shapes(layer(number, 22)))
    close = tiles.space_check(margin.x)
    tiles = tiles.not_interacting(close.first_edges())
    top.shapes(layer(number, 22)).insert(tiles, from_grid)
    count = tiles.count()
    layout.delete_cell(holder.cell_index())
    for cell in masters:
        layout.delete_cell(cell.cell_index())
    log(f"fill_{name}: {count} tiles")
    figures.append((f"fill_{name}", count))


# A macro's own fill cannot see the top's wires that enter its outline, and
# the top's fill does not go there, so a wire within MFil.c's 0.42 um of that
# fill, or over it, stops the run.
def check_macro_fill(name, number, wiring):
    entering = wiring & macro_boxes
    if entering.is_empty():
        return
    search = db.RecursiveShapeIterator(layout, top, layer(number, 22), entering.extents(um(0.5)), False)
    macro_fill = db.Region(search)
    places = [pair.bbox().center() for pair in entering.separation_check(macro_fill, um(0.42)).each()]
    places += [polygon.bbox().center() for polygon in (entering & macro_fill).each()]
    if places:
        listed = ", ".join(str(place.to_dtype(layout.dbu)) for place in places[:5])
        raise RuntimeError(f"top wiring on {name} comes within 0.42 um of a macro's own fill "
                           f"at {len(places)} places, first at {listed}")


for number, name in ((8, "metal1"), (10, "metal2"), (30, "metal3"), (50, "metal4"), (67, "metal5")):
    if name not in layers:
        continue
    wiring = drawn(number, skip=(macro_names,))
    check_macro_fill(name, number, wiring)
    metal_out = keep_out(
        (macro_boxes, 1.0),
        (wiring, metal_clearance), (drawn(number, 22, skip=(macro_names,)), fill_space),
        (drawn(number, 23, skip=(macro_names,)), 0),
        (drawn(160, skip=(macro_names,)), 0), (drawn(26, skip=cells), 1.0))
    fill_free(name, number, metal_frame - metal_out)

# TOPMETAL1 AND TOPMETAL2
# These go over the macros too, clear of their drawn metal and of every pad
# opening.
for number, name in ((126, "topmetal1"), (134, "topmetal2")):
    if name not in layers:
        continue
    top_metal_out = keep_out(
        (drawn(number), 3.5), (drawn(number, 22), 3.5), (drawn(number, 23), 0), (drawn(160), 0),
        (drawn(26, skip=(standard_names,)), 4.9), (drawn(41), 5.0), (drawn(9), 5.0))
    place(f"fill_{name}", [((number, 22), (0.0, 0.0, 6.0, 6.0))], (9.0, 9.0), top_metal_out)

# OUTPUT
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
log(f"wrote {output}")

if report:
    with open(report, "w") as summary:
        for name, tiles in figures:
            summary.write(f"{name:12s} {tiles:9d} tiles\n")
        summary.write(f"{'time':12s} {time.time() - started:9.0f} s\n")
