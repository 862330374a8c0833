# Layout picture with the spare islands marked

import sys

import klayout.db as db
import klayout.lay as lay

gds, table, image = sys.argv[1:4]

# Read the layout
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
cell_view = view.cellview(0)
layout = cell_view.layout()
top = cell_view.cell

# Draw a box around every island of the table on a layer of its own
# An island is one row of cells, 0.27 um high, so the box is grown by
# 1.5 um to show at the picture's scale.
marker = layout.layer(db.LayerInfo(1000, 0, "spare islands"))
islands = 0
with open(table) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        x, y, width = float(fields[1]), float(fields[2]), float(fields[3])
        top.shapes(marker).insert(db.DBox(x - 1.5, y - 1.5, x + width + 1.5, y + 1.77))
        islands += 1
if islands == 0:
    sys.exit("picture: FAIL no islands in " + table)

# Fill the islands' layer in red over the rest
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer == 1000:
        properties.fill_color = 0xFF2020
        properties.frame_color = 0xFFFFFF
        properties.dither_pattern = 0
        properties.width = 2
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(image, 800, 500)
print("picture: wrote %s with %d islands marked" % (image, islands))
