# Routed layout picture from the GDS

import pya

width = 1800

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
die = view.active_cellview().cell.bbox()
height = int(width * die.height() / die.width())
view.save_image(out, width, height)
print(f"gds_picture: wrote {out} ({width} x {height}) with layers {' '.join(sorted(visible))}")
