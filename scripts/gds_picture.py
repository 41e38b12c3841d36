# Routed layout picture from the GDS

import pya

width = 1800
marker_um = 2.0

# Show the macros' outlines, the clock and signal metals and the top straps from the GDS
print(f"gds_picture: reading {gds}")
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

# Mark listed cells, added ones in red and removed ones in blue, each at least two microns wide
# so that it stays visible at this scale
colours = {"added": 0xFF2020, "removed": 0x2060FF}
counts = {"added": 0, "removed": 0}
markers = []
cell_list = globals().get("cells")
if cell_list:
    with open(cell_list) as listing:
        for line in listing:
            kind, name, x0, y0, x1, y1 = line.split()
            box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
            marker = pya.Marker(view)
            marker.set(box.enlarged(max(0.0, (marker_um - box.width()) / 2), max(0.0, (marker_um - box.height()) / 2)))
            marker.color = colours[kind]
            marker.frame_color = colours[kind]
            marker.line_width = 2
            marker.dither_pattern = 0
            markers.append(marker)
            counts[kind] += 1
    if counts["added"] + counts["removed"] == 0:
        raise SystemExit(f"gds_picture: FAIL, no cell in {cell_list}")

die = view.active_cellview().cell.bbox()
height = int(width * die.height() / die.width())
view.save_image(out, width, height)
marked = f", {counts['added']} added cells in red and {counts['removed']} removed in blue" if cell_list else ""
print(f"gds_picture: wrote {out} ({width} x {height}) with layers {' '.join(sorted(visible))}{marked}")
