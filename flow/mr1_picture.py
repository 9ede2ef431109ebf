# Picture of a metal revision's change: the used spares (green), the wiring added (red) and taken away (blue) on
# Metal1 to Metal3 against the release, over the changed layout's Metal2 and Metal3 (grey)
#
# Variables from the command line (-rd): released_file, changed_file, def_file, spares_file, png_file.

import re

import pya

WIRING = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30}
MARGIN = 20.0

# Used spares and the area around them
used = {line.split("\t")[0] for line in open(spares_file).read().splitlines()[1:]}
text = open(def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
sizes = {"sg13g2_nand2_1": (1.92, 3.78), "sg13g2_nor2_1": (1.92, 3.78), "sg13g2_inv_2": (1.44, 3.78),
         "sg13g2_mux2_1": (4.8, 3.78), "sg13g2_sdfrbpq_1": (15.36, 3.78)}
spares = pya.Region()
for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    if name in used:
        width, height = sizes[master]
        spares.insert(pya.Box(int(x), int(y), int(x) + int(width * 1000), int(y) + int(height * 1000)))
area = spares.bbox().enlarged(int(MARGIN * 1000), int(MARGIN * 1000))

released = pya.Layout()
released.read(released_file)
changed = pya.Layout()
changed.read(changed_file)
scale = 0.001 / changed.dbu


def wiring(layout, number):
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(layout.top_cell().begin_shapes_rec_touching(index, area.transformed(pya.ICplxTrans(scale))))
    return region & pya.Region(area.transformed(pya.ICplxTrans(scale)))


picture = pya.Layout()
picture.dbu = changed.dbu
top = picture.create_cell("change")
background = picture.layer(1, 0)
added = picture.layer(2, 0)
removed = picture.layer(3, 0)
cells = picture.layer(4, 0)
length = 0.0
for name, number in WIRING.items():
    old = wiring(released, number)
    new = wiring(changed, number)
    if name.startswith("Metal") and name != "Metal1":
        top.shapes(background).insert(new)
    top.shapes(added).insert(new - old)
    top.shapes(removed).insert(old - new)
# The spares are drawn 3 um larger than they are, so that they show at this scale
top.shapes(cells).insert(spares.sized(3000).transformed(pya.ICplxTrans(scale)))

print(f"picture: added {top.shapes(added).size()}, removed {top.shapes(removed).size()}, "
      f"background {top.shapes(background).size()} shapes")
picture_file = png_file.replace(".png", ".gds")
picture.write(picture_file)

colours = {1: 0xb0b0b0, 3: 0x2060ff, 2: 0xff2020, 4: 0x00a000}
view = pya.LayoutView()
view.load_layout(picture_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == 4 else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_box(area.transformed(pya.ICplxTrans(scale)).to_dtype(picture.dbu))
view.save_image(png_file, 1600, int(1600 * area.height() / max(area.width(), 1)))
print(f"picture: {len(used)} spares in {area.width() / 1000:.0f} x {area.height() / 1000:.0f} um, written to {png_file}")
