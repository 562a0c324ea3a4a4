# Fill for release 1.3 on release 1.2's GDS, run by klayout -b -r with -rd settings:
#   gds_in, die (x1 y1 x2 y2 in um), guard, layers, shapes_out, report_out   fill of the named layers
#   gds_in, shapes_in (files), gds_out                                the GDS with that fill in its top cell
import time

import pya

# Tiles are (width, height, x pitch, y pitch) in um, largest first, on a grid from the die's lower left
# corner, so that a change in one place leaves the fill elsewhere as it was. The narrow tiles lie along
# the layer's wires. The values are derived in doc/floorplan.rst, section Fill.
ACROSS = [(4.5, 4.5, 5.0, 5.0), (2.0, 2.0, 2.5, 2.5), (3.0, 1.0, 3.5, 1.5), (1.0, 1.0, 1.5, 1.5)]
UPRIGHT = [(4.5, 4.5, 4.93, 4.93), (2.0, 2.0, 2.43, 2.43), (1.0, 4.0, 1.43, 4.43), (1.0, 2.0, 1.43, 2.43), (1.0, 1.0, 1.43, 1.43)]
LAYERS = {
    # name: GDS layer, tiles, keep-off to drawn shapes and the die edge, keep-off to the macro's pins,
    # space between tiles of different sizes, fill over the SRAMs
    "Metal1": (8, ACROSS, 0.5, 2.0, 0.5, False),
    "Metal2": (10, UPRIGHT, 0.43, 2.0, 0.43, False),
    "Metal3": (30, ACROSS, 0.5, 2.0, 0.5, False),
    "Metal4": (50, UPRIGHT, 0.5, 2.0, 0.5, False),
    "Metal5": (67, ACROSS, 0.5, 2.0, 0.5, True),
    "TopMetal1": (126, [(8.0, 8.0, 11.0, 11.0), (5.0, 5.0, 8.0, 8.0)], 3.0, 4.0, 3.0, True),
    "Activ": (1, [(3.4, 3.4, 5.0, 5.0), (1.6, 1.6, 2.2, 2.2)], 1.5, 1.5, 0.6, False),
}
BASE_LAYERS = ["Activ"]
# Fill keeps the near guard's distance from a guarded net's wires on every metal layer, and the wide
# guard's on their own layer and the layers above and below.
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
NEAR_GUARD = 5.0
WIDE_GUARD = 1.5
FILL_DATATYPE = 22
PIN_DATATYPE = 2
BOUNDARY = (189, 4)
SRAM_PREFIX = "RM_IHPSG13_"
WINDOW = 800.0
WINDOW_STEP = 400.0

start = time.time()
layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# The GDS with the fill of every layer added to its top cell
if "gds_out" in globals():
    counts = {}
    for name in shapes_in.split():
        with open(name) as stream:
            for line in stream:
                layer, x1, y1, x2, y2 = line.split()
                shapes = top.shapes(layout.layer(LAYERS[layer][0], FILL_DATATYPE))
                shapes.insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))
                counts[layer] = counts.get(layer, 0) + 1
    layout.write(gds_out)
    for layer, count in counts.items():
        print(f"fill: {layer} {count} shapes")
    print(f"fill: wrote {gds_out} in {time.time() - start:.0f} s")
    raise SystemExit(0)

x1, y1, x2, y2 = [float(value) for value in die.split()]
die_box = pya.Box(um(x1), um(y1), um(x2), um(y2))


def drawn_region(layer, drawing_only=False):
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype == FILL_DATATYPE or (drawing_only and info.datatype != 0):
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(SRAM_PREFIX + "*")
        region.insert(shapes)
    return region.merged()


def pin_region(layer):
    index = layout.find_layer(layer, PIN_DATATYPE)
    return pya.Region() if index is None else pya.Region(top.shapes(index))


def tiles(width, height, x_pitch, y_pitch, x_offset, y_offset):
    region = pya.Region()
    x = die_box.left + um(x_offset)
    while x + um(width) <= die_box.right:
        y = die_box.bottom + um(y_offset)
        while y + um(height) <= die_box.top:
            region.insert(pya.Box(x, y, x + um(width), y + um(height)))
            y += um(y_pitch)
        x += um(x_pitch)
    return region


# Each size is tried on its grid and then on the grid moved by half a pitch, in what room is left.
def whole_tiles(sizes, allowed, space):
    fill = pya.Region()
    for width, height, x_pitch, y_pitch in sizes:
        area = um(width) * um(height)
        for x_offset, y_offset in ((0, 0), (x_pitch / 2, y_pitch / 2)):
            room = allowed - fill.sized(um(space))
            fill += (tiles(width, height, x_pitch, y_pitch, x_offset, y_offset) & room).with_area(area, area + 1, False)
    return fill


# Density estimates for the report. An SRAM's own shapes count as its master's mean density over its
# outline, which is exact for the global figure and close for a window.
def sram_density(layer):
    share = {}
    for name, boxes in srams.items():
        cell = layout.cell(name)
        region = pya.Region()
        index = layout.find_layer(layer, 0)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
        share[name] = region.merged().area() / boxes[0].area()
    return share


def density(region, window, share):
    covered = (region & pya.Region(window)).area()
    for name, boxes in srams.items():
        covered += sum((box & window).area() for box in boxes) * share[name]
    return covered / window.area()


def lowest_window(region, share):
    size = um(WINDOW)
    step = um(WINDOW_STEP)
    xs = list(range(die_box.left, die_box.right - size + 1, step)) + [die_box.right - size]
    ys = list(range(die_box.bottom, die_box.top - size + 1, step)) + [die_box.top - size]
    return min(density(region, pya.Box(x, y, x + size, y + size), share) for x in xs for y in ys)


# SRAM and cell outlines
srams = {}
outlines = pya.Region()
boundary = layout.find_layer(*BOUNDARY)
for instance in top.each_inst():
    box = instance.bbox_per_layer(boundary)
    outlines.insert(box)
    name = layout.cell(instance.cell_index).name
    if name.startswith(SRAM_PREFIX):
        srams.setdefault(name, []).append(box)
outlines.merge()
sram_region = pya.Region()
for boxes in srams.values():
    for box in boxes:
        sram_region.insert(box)

# wires of the guarded nets by guard and layer
guarded = {}
with open(guard) as stream:
    for line in stream:
        layer, gx1, gy1, gx2, gy2, level = line.split()
        guarded.setdefault((level, layer), pya.Region()).insert(pya.Box(int(gx1), int(gy1), int(gx2), int(gy2)))

shapes = []
report = []
for name in layers.split():
    layer, sizes, keep_off, pin_keep_off, space, over_srams = LAYERS[name]
    inner = pya.Region(die_box).sized(-um(keep_off))

    # Active fill stays outside every cell outline, filler cells included, and the outline's keep-off
    # covers the cells' wells and diffusion.
    if name in BASE_LAYERS:
        blocked = outlines.sized(um(keep_off))
    else:
        blocked = drawn_region(layer).sized(um(keep_off)) + pin_region(layer).sized(um(pin_keep_off))
        if not over_srams:
            blocked += sram_region.sized(um(keep_off))
        for (level, other), region in guarded.items():
            if level == "near":
                blocked += region.sized(um(NEAR_GUARD))
            elif abs(STACK.index(other) - STACK.index(name)) <= 1:
                blocked += region.sized(um(WIDE_GUARD))
    fill = whole_tiles(sizes, inner - blocked, space)

    drawing = drawn_region(layer, drawing_only=True)
    share = sram_density(layer)
    total = (drawing + fill).merged()
    report.append(f"{name} {density(drawing, die_box, share) * 100:.2f} {density(total, die_box, share) * 100:.2f} "
                  f"{lowest_window(total, share) * 100:.2f} {fill.count()}")
    for box in fill.each():
        box = box.bbox()
        shapes.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
    print(f"fill: {report[-1]} at {time.time() - start:.0f} s", flush=True)

with open(shapes_out, "w") as stream:
    stream.write("".join(line + "\n" for line in shapes))
with open(report_out, "w") as stream:
    stream.write("".join(line + "\n" for line in report))
