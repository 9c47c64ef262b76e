# Picture of one layer's wiring and fill in a window of a filled GDS
#
# Run with klayout -zz -rd gds=FILLED.gds -rd layer=Metal2 \
#   -rd window="X1 Y1 X2 Y2" -rd image=PNG -r scripts/fill_image.py
# The window is in um. Drawn shapes of the layer are blue, its fill orange,
# the SRAM macros' outlines grey.

import pya

NUMBERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
           "Metal5": 67, "TopMetal1": 126}

number = NUMBERS[layer]  # noqa: F821 (given with -rd)
x1, y1, x2, y2 = (float(value) for value in window.split())  # noqa: F821

source = pya.Layout()
source.read(gds)  # noqa: F821
top = source.top_cell()
box = pya.DBox(x1, y1, x2, y2).to_itype(source.dbu)

# Copy the layer's shapes in the window, flat, into a small layout
layout = pya.Layout()
layout.dbu = source.dbu
cell = layout.create_cell("window")
targets = {"drawn": layout.layer(1, 0), "fill": layout.layer(2, 0), "macro": layout.layer(3, 0)}
for kind, datatype in (("drawn", 0), ("fill", 22)):
    index = source.find_layer(number, datatype)
    if index is None:
        continue
    region = pya.Region(top.begin_shapes_rec_overlapping(index, box)) & pya.Region(box)
    cell.shapes(targets[kind]).insert(region)
    print(f"fill_image: {layer} {kind}: {region.count()} shapes in the window")
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        outline = pya.Region(instance.bbox()) & pya.Region(box)
        cell.shapes(targets["macro"]).insert(outline)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source_spec, colour, dither in (("3/0", 0xB0B0B0, 1), ("1/0", 0x2060D0, 0), ("2/0", 0xF09010, 0)):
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
