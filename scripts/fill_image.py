# Picture of the wiring and fill of one or two layers in a window of a filled GDS
#
# Run with klayout -zz -rd gds=FILLED.gds -rd layer=Metal2 (or Metal1,Metal2) \
#   -rd window="X1 Y1 X2 Y2" -rd image=PNG -r scripts/fill_image.py
# The window is in um. The first layer's drawn shapes are blue and its fill
# orange; a second layer's drawn shapes are green and its fill red, hatched.
# The SRAM macros' outlines are grey.

import pya

NUMBERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
           "Metal5": 67, "TopMetal1": 126}

names = layer.split(",")  # noqa: F821 (given with -rd)
x1, y1, x2, y2 = (float(value) for value in window.split())  # noqa: F821

source = pya.Layout()
source.read(gds)  # noqa: F821
top = source.top_cell()
box = pya.DBox(x1, y1, x2, y2).to_itype(source.dbu)

# Copy the layers' shapes in the window, flat, into a small layout
layout = pya.Layout()
layout.dbu = source.dbu
cell = layout.create_cell("window")
for order, name in enumerate(names):
    for kind, datatype in (("drawn", 0), ("fill", 22)):
        index = source.find_layer(NUMBERS[name], datatype)
        if index is None:
            continue
        region = pya.Region(top.begin_shapes_rec_overlapping(index, box)) & pya.Region(box)
        cell.shapes(layout.layer(10 + order, datatype)).insert(region)
        print(f"fill_image: {name} {kind}: {region.count()} shapes in the window")
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        outline = pya.Region(instance.bbox()) & pya.Region(box)
        cell.shapes(layout.layer(3, 0)).insert(outline)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [("3/0", 0xB0B0B0, 1), ("10/0", 0x2060D0, 0), ("10/22", 0xF09010, 0),
          ("11/0", 0x20A040, 5), ("11/22", 0xD02020, 5)]
for source_spec, colour, dither in styles[:1 + 2 * len(names)]:
    node = pya.LayerPropertiesNode()
    node.source = source_spec
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(image, 1600, int(1600 * (y2 - y1) / (x2 - x1)))  # noqa: F821
print(f"fill_image: wrote {image}")
