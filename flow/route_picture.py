# Picture of the routed layout from the GDS: Metal2 to Metal5 and the cell outlines, without the top
# metals of the power grid, so that the channels' wiring shows

import pya

colours = {(10, 0): 0x3060FF, (30, 0): 0x30C030, (50, 0): 0xFF9020, (67, 0): 0xD03030}
outlines = {(189, 4), (235, 4)}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#000000")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in colours or key in outlines
    if key in colours:
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
    elif key in outlines:
        properties.frame_color = 0xFFFFFF
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1800, 920)
