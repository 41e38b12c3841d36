# ECO layout picture with the patch's cells marked

import pya

width = 1800
marker_um = 2.0

# Draw the routed layers as the release pictures do
print(f"patch_picture: reading {gds}")
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
visible = set(layers.split())
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer >= 0 and f"{properties.source_layer}/{properties.source_datatype}" in visible
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()

# Mark new cells in red and swept cells in blue, each at least two microns wide to stay visible
colours = {"added": 0xFF2020, "removed": 0x2060FF}
markers = []
counts = {"added": 0, "removed": 0}
with open(cells) as listing:
    for line in listing:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        grow_x = max(0.0, (marker_um - box.width()) / 2)
        grow_y = max(0.0, (marker_um - box.height()) / 2)
        marker = pya.Marker(view)
        marker.set(box.enlarged(grow_x, grow_y))
        marker.color = colours[kind]
        marker.frame_color = colours[kind]
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
        counts[kind] += 1
if counts["added"] == 0:
    raise SystemExit("patch_picture: FAIL, no new cell in the list")

die = view.active_cellview().cell.bbox()
height = int(width * die.height() / die.width())
view.save_image(out, width, height)
print(f"patch_picture: wrote {out} ({width} x {height}), {counts['added']} new cells in red, "
      f"{counts['removed']} swept cells in blue")
