import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

from analysis_def import Design, boxes, density_bins, lef_sizes

# Cell area over free area per bin, light to dark
BANDS = [
    (20.0, "#f4f4f4"),
    (40.0, "#fde9b8"),
    (55.0, "#fcd27a"),
    (70.0, "#f9a848"),
    (85.0, "#ef6c2e"),
    (100.0, "#c8281e"),
    (float("inf"), "#6a0a2a"),
]
STYLES = {
    "die": ("#000000", 1, 2),
    "slice": ("#1f3f8f", 1, 2),
    "memory": ("#7d8fa8", 0, 1),
    "halo": ("#4a5a70", 1, 1),
    "fence": ("#2f8f3f", 1, 2),
    "blockage": ("#9a9a9a", 2, 1),
    "pin": ("#202020", 0, 1),
    "clock_M7": ("#008ca8", 0, 1),
    "clock_M6": ("#8a2be2", 0, 1),
    "clock_cell": ("#000000", 0, 1),
}
TREE_NET = re.compile(r"^(clk|clock_(root|centre|leg_\w+|lead_\w+|tap_\w+))$")

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--bin", type=float, default=5.0)
parser.add_argument("--pixels", type=int, default=760)
parser.add_argument("--slice-def")
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()

sizes, classes = lef_sizes(arguments.lefs)
design = Design(arguments.def_file, keep_net=lambda name: bool(TREE_NET.match(name)))
cells, blocks = boxes(design, sizes, classes)
if not cells:
    raise SystemExit(f"analysis_picture: no placed cells of known size in {arguments.def_file}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top.shapes(layers[name])


def band_of(value):
    return next(index for index, (limit, _) in enumerate(BANDS) if value <= limit)


def draw_density(bins, transform=lambda box: box):
    for box, area, free in bins.values():
        if free < 0.2 * arguments.bin * arguments.bin:
            continue
        x0, y0, x1, y1 = transform(box)
        shapes(f"band{band_of(100.0 * area / free)}").insert(db.DBox(x0, y0, x1, y1))


def frame(name, box, width=0.0):
    x0, y0, x1, y1 = box
    if width:
        points = [db.DPoint(x0, y0), db.DPoint(x0, y1), db.DPoint(x1, y1), db.DPoint(x1, y0), db.DPoint(x0, y0)]
        shapes(name).insert(db.DPath(points, width))
    else:
        shapes(name).insert(db.DBox(x0, y0, x1, y1))


die = tuple(design.microns(value) for value in design.die)
frame("die", die, 0.4)

# DENSITY
blocks_big = [b for b in blocks if classes.get(b[1]) == "BLOCK"]
slices = [b for b in blocks_big if b[1] == "pdcch_slice"]
memories = [b for b in blocks_big if b[1] != "pdcch_slice"]
halo = (0.5, 0.54)
keepouts = [(b[2] - halo[0], b[3] - halo[1], b[4] + halo[0], b[5] + halo[1]) for b in memories] + \
           [b[2:] for b in slices]
draw_density(density_bins(cells, keepouts, design.core(), arguments.bin))

# SLICES
# The slice's own DEF gives its memories and density, drawn into each instance with its orientation.
if slices and arguments.slice_def:
    inner = Design(arguments.slice_def)
    inner_cells, inner_blocks = boxes(inner, sizes, classes)
    inner_keepouts = [(b[2] - halo[0], b[3] - halo[1], b[4] + halo[0], b[5] + halo[1]) for b in inner_blocks]
    inner_bins = density_bins(inner_cells, inner_keepouts, inner.core(), arguments.bin)
    orients = {name: orient for name, master, status, x, y, orient in design.components}
    for instance in slices:
        x0, y0, x1, y1 = instance[2:]
        mirrored = orients[instance[0]] in ("FN", "MY")

        def place(box, x0=x0, y0=y0, x1=x1, mirrored=mirrored):
            if mirrored:
                return (x1 - box[2], y0 + box[1], x1 - box[0], y0 + box[3])
            return (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3])

        draw_density(inner_bins, place)
        for block in inner_blocks:
            frame("memory", place(block[2:]))
        frame("slice", instance[2:], 0.8)
for memory in memories:
    frame("halo", (memory[2] - halo[0], memory[3] - halo[1], memory[4] + halo[0], memory[5] + halo[1]))
    frame("memory", memory[2:])

# FENCES AND KEEP-OUTS
for name, region in design.regions.items():
    for box in region:
        frame("fence", tuple(design.microns(value) for value in box), 0.5)
for kind, soft, box in design.blockages:
    if kind == "placement":
        frame("blockage", tuple(design.microns(value) for value in box), 0.3)

# PINS
for pin in design.pins:
    if pin["x"] is None or pin["use"] in ("POWER", "GROUND"):
        continue
    x, y = design.microns(pin["x"]), design.microns(pin["y"])
    frame("pin", (x - 0.4, y - 0.4, x + 0.4, y + 0.4))

# H-TREE
for name, segments in design.routes.items():
    for layer, x0, y0, x1, y1 in segments:
        if layer not in ("M6", "M7"):
            continue
        points = [db.DPoint(design.microns(x0), design.microns(y0)), db.DPoint(design.microns(x1), design.microns(y1))]
        shapes(f"clock_{layer}").insert(db.DPath(points, 1.6, 0.8, 0.8))
for name, master, status, x, y, orient in design.components:
    if name.startswith("clock_") and name.endswith("_buffer") and master in sizes:
        cx, cy = design.microns(x), design.microns(y)
        frame("clock_cell", (cx - 1.2, cy - 1.2, cx + 1.2 + sizes[master][0], cy + 1.2 + sizes[master][1]))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = layout.get_info(properties.layer_index()).name
    if name.startswith("band"):
        color, pattern, width = BANDS[int(name[4:])][1], 0, 0
    else:
        color, pattern, width = STYLES[name]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
scale = arguments.pixels / max(die[2] - die[0] + 4, die[3] - die[1] + 4)
view.save_image(arguments.out, int((die[2] - die[0] + 4) * scale), int((die[3] - die[1] + 4) * scale))
print(f"{arguments.out} {os.path.getsize(arguments.out)} bytes")
