# Layout and density pictures

import pya

width = 1600

# Render cells, macros, blockages and pins from the DEF and the LEFs
print(f"layout_picture: reading {def_file}")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()
layout = view.active_cellview().layout()
shown = [("OUTLINE", 0x808080, 0x303030, 1), ("M1.PIN", 0x4080ff, 0x4080ff, 0),
         ("M4.OBS", 0xff9020, 0xff9020, 5), ("PLACEMENT_BLK", 0xff3030, 0xff3030, 1),
         ("M4.PIN", 0xffff40, 0xffff40, 0), ("M5.PIN", 0xffff40, 0xffff40, 0)]
# A routed block's picture names the metal layers to show instead (-rd metals="M4 M5 M6 M7"),
# each in its own colour over the outline
if "metals" in globals():
    palette = [0x4080ff, 0x40c040, 0xff9020, 0xff40ff, 0xffff40, 0x40ffff]
    shown = [("OUTLINE", 0x808080, 0x303030, 1)] + [
        (name, palette[index % len(palette)], palette[index % len(palette)], 0)
        for index, name in enumerate(metals.split())]
found = set()
for name, frame, fill, pattern in shown:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            found.add(name)
            node = pya.LayerPropertiesNode()
            node.source_layer_index = index
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
if "metals" in globals():
    missing = [name for name in metals.split() if name not in found]
    if missing:
        raise RuntimeError(f"layout_picture: no layer {', '.join(missing)} in {def_file}")
view.max_hier()
view.zoom_fit()
die = view.active_cellview().cell.bbox()
height = int(width * die.height() / die.width())
view.save_image(out, width, height)
print(f"layout_picture: wrote {out} ({width} x {height})")

# Draw the density map from its bin table
# Each row of the table is: x0 y0 x1 y1 density free, in um, with free = 0 for bins with no rows.
if "density" in globals():
    bins = []
    with open(density) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            bins.append([float(field) for field in line.split()])
    x_max = max(entry[2] for entry in bins)
    y_max = max(entry[3] for entry in bins)
    scale = width / x_max
    image = pya.QImage(width, int(y_max * scale) + 1, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(40, 40, 40))
    painter = pya.QPainter(image)
    for x0, y0, x1, y1, value, free in bins:
        if free <= 0:
            color = pya.QColor(90, 90, 90)
        else:
            # Blue at 0, green at 0.5, red at 1
            level = max(0.0, min(1.0, value))
            red = int(255 * max(0.0, 2 * level - 1))
            blue = int(255 * max(0.0, 1 - 2 * level))
            green = 255 - red - blue
            color = pya.QColor(red, green, blue)
        top = int((y_max - y1) * scale)
        painter.fillRect(int(x0 * scale), top, int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1, color)
    painter.end()
    image.save(density_out)
    print(f"layout_picture: wrote {density_out} from {len(bins)} bins")
