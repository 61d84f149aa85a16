# Picture of the gcells that global routing left over capacity, drawn in the layout viewer in batch mode.
import csv

import pya

BANDS = [
    (125.0, "#ffd020"),
    (150.0, "#ff9000"),
    (200.0, "#ff4000"),
    (900.0, "#c00000"),
    (float("inf"), "#6000a0"),
]

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("congestion")
band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
outline_layer = layout.layer(100, 0)


def box(x0, y0, x1, y1):
    return pya.DBox(float(x0), float(y0), float(x1), float(y1))


# Gcells over capacity, by their use; a gcell of no capacity (over a slice) is drawn in the last colour.
with open(tiles) as handle:
    for row in csv.DictReader(handle):
        use = float(row["use_pct"])
        band = next(index for index, (limit, _) in enumerate(BANDS) if use <= limit)
        cell.shapes(band_layers[band]).insert(box(row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"]))

with open(outline) as handle:
    for row in csv.DictReader(handle):
        frame = box(row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"])
        cell.shapes(outline_layer).insert(pya.DPath([frame.p1, pya.DPoint(frame.left, frame.top), frame.p2,
                                                     pya.DPoint(frame.right, frame.bottom), frame.p1], 0.6))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    layer = properties.layer_index()
    if layer == outline_layer:
        color = "#000000"
    else:
        color = BANDS[band_layers.index(layer)][1]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    node.next()
view.zoom_fit()
view.save_image(png, 860, 1000)
