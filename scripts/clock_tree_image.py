# Clock tree picture
# Usage: klayout -zz -rd map=MAP.tsv -rd image=PNG [-rd clock=pclk] [-rd branch=all] -r scripts/clock_tree_image.py

import os
import sys

import pya

WIDTH = 1200
HEIGHT = 900

# Kelly's colours of greatest contrast, in his order so that neighbouring levels differ most,
# black for the port; the greys and pale blue are left out for the macros and sinks
PALETTE = [0x000000, 0xF3C300, 0x875692, 0xF38400, 0xBE0032, 0x008856, 0xE68FAC, 0x0067A5, 0xF99379,
           0x604E97, 0x17BECF, 0xB3446C, 0xDCD300, 0x882D17, 0x8DB600, 0x654522, 0xE25822, 0x2B3D26]

map_path = globals().get("map", "")
image_path = globals().get("image", "")
clock = globals().get("clock", "clk_core")
branch = globals().get("branch", "registers")

if not map_path or not image_path:
    print("clock_tree_image: FAIL give -rd map=MAP.tsv and -rd image=PNG")
    sys.exit(1)
if not os.path.isfile(map_path):
    print(f"clock_tree_image: FAIL cannot read {map_path}")
    sys.exit(1)


def level_colour(level):
    return PALETTE[level % len(PALETTE)]


def wanted(row_clock, row_branch):
    return row_clock == clock and (branch == "all" or row_branch in (branch, "root"))


# Read the map
print(f"clock_tree_image: reading {map_path}")
die = None
macros = []
drivers = {}
sinks = []
with open(map_path) as file:
    for line in file:
        words = line.rstrip("\n").split("\t")
        if words[0] == "die":
            die = pya.DBox(*(float(value) for value in words[1:5]))
        elif words[0] == "macro":
            macros.append(pya.DBox(*(float(value) for value in words[2:6])))
        elif words[0] == "driver" and wanted(words[1], words[2]):
            level, name = int(words[3]), words[4]
            drivers[name] = {"level": level, "x": float(words[6]), "y": float(words[7]),
                             "sinks": int(words[9]), "parent": words[12]}
        elif words[0] == "sink" and wanted(words[1], words[2]) and words[3] in ("flop", "sram"):
            sinks.append((words[3], float(words[4]), float(words[5]), words[6]))
if die is None or not drivers:
    print(f"clock_tree_image: FAIL no die or no {clock} {branch} drivers in {map_path}")
    sys.exit(1)
deepest = max(driver["level"] for driver in drivers.values())
levels = sorted({driver["level"] for driver in drivers.values()})
print(f"clock_tree_image: {clock} {branch}: {len(drivers)} drivers at levels {levels[0]} to {deepest}, "
      f"{len(sinks)} sinks")

# Frame the die, or the tree alone when it covers little of the die, leaving room for the legend
points = [(driver["x"], driver["y"]) for driver in drivers.values()] + [(x, y) for _, x, y, _ in sinks]
extent = pya.DBox(min(x for x, _ in points), min(y for _, y in points),
                  max(x for x, _ in points), max(y for _, y in points))
content = die
if extent.width() < die.width() / 3 and extent.height() < die.height() / 3:
    content = extent.enlarged(pya.DVector(0.1 * extent.width() + 20.0, 0.1 * extent.height() + 20.0))
scale = max(content.width() / (WIDTH - 40), content.height() / (HEIGHT - 140))
view_top = content.top + max(10 * scale, (HEIGHT * scale - content.height() - 100 * scale) / 2)
view_box = pya.DBox(content.center().x - WIDTH * scale / 2, view_top - HEIGHT * scale,
                    content.center().x + WIDTH * scale / 2, view_top)
print(f"clock_tree_image: {scale:.2f} um a pixel")

# Layers in drawing order, the first on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tree")
styles = []


def new_layer(colour, frame=None, dither=0, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, colour, colour if frame is None else frame, dither, width))
    return top.shapes(index)


def square(x, y, pixels):
    half = pixels * scale
    return pya.DBox(x - half, y - half, x + half, y + half)


text_layer = new_layer(0x202020)
marker_layers = {level: new_layer(level_colour(level), frame=0x202020) for level in levels}
edge_layers = {level: new_layer(level_colour(level), width=2) for level in levels}
sink_edge_layer = new_layer(0xC8D2E6)
flop_layer = new_layer(0xA8B4C8)
sram_layer = new_layer(0x202020)
macro_layer = new_layer(0xC8C8C8, frame=0x909090)
die_layer = new_layer(0xFFFFFF, frame=0x000000, dither=1)

# Draw the floorplan
die_layer.insert(die)
for box in macros:
    macro_layer.insert(box)

# Draw the sinks and the leaf wires to them
for kind, x, y, driver_name in sinks:
    if kind == "flop":
        flop_layer.insert(square(x, y, 0.8))
    else:
        sram_layer.insert(square(x, y, 2.5))
    driver = drivers.get(driver_name)
    if driver is not None:
        sink_edge_layer.insert(pya.DEdge(driver["x"], driver["y"], x, y))

# Draw each driver and a wire from its parent, in the parent's colour
for name, driver in drivers.items():
    x, y = driver["x"], driver["y"]
    marker_layers[driver["level"]].insert(square(x, y, 2.5 if driver["sinks"] else 4.5))
    parent = drivers.get(driver["parent"])
    if parent is not None:
        edge_layers[parent["level"]].insert(pya.DEdge(parent["x"], parent["y"], x, y))

# Write the legend of levels in a row under the picture
generator = pya.TextGenerator.default_generator()


def label(text, x, y, pixels=11.0):
    region = generator.text(text, layout.dbu, pixels * scale / 0.7)
    text_layer.insert(region.moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu))))


left = view_box.left + 24 * scale
legend_y = content.bottom - 30 * scale
label("level", left, legend_y + scale)
step = min(60.0, (WIDTH - 48 - 65) / len(levels)) * scale
for position, level in enumerate(levels):
    x = left + 65 * scale + position * step
    marker_layers[level].insert(pya.DBox(x, legend_y, x + 13 * scale, legend_y + 13 * scale))
    label(str(level), x + 17 * scale, legend_y + scale)
flops = sum(1 for kind, *_ in sinks if kind == "flop")
srams = len(sinks) - flops
title = f"{clock} clock tree, {'all branches' if branch == 'all' else branch + ' branch'}: " \
        f"{len(drivers) - 1} cells, {flops} flops"
if srams:
    title += f", {srams} SRAM clock pins"
label(title, left, legend_y - 30 * scale)
label("large marker: drives tree cells; small: leaf; pale lines: leaf to sinks", left, legend_y - 55 * scale, 9.0)

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, dither, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(view_box)
view.save_image(image_path, WIDTH, HEIGHT)
print(f"clock_tree_image: wrote {image_path}")
