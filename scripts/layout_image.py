# Placement picture
#
# Run with klayout -zz -rd boxes=FILE -rd image=PNG -r scripts/layout_image.py,
# where FILE holds one "class x1 y1 x2 y2" line a box in database units
# (spare cells and ECO wires drawn wider). Add
# -rd congestion=RPT to mark the overflow of a global route report.

import os
import re

import pya

COLOURS = {
    "die": 0xFFFFFF,
    "hard": 0xB0B0B0,
    "partial": 0xE0E0A0,
    "macro": 0x505050,
    "logic": 0x3CA03C,
    "flop": 0x2060D0,
    "clock_gate": 0xE000E0,
    "tie": 0xE02020,
    "synthesis_buffer": 0xA0A0A0,
    "repair_buffer": 0xF09010,
    "clock_buffer": 0x00C0C0,
    "hold_buffer": 0xC0A000,
    "overflow": 0xFF0000,
    "spare": 0x000000,
    "eco": 0xFF00FF,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS, start=1)}

print(f"layout_image: reading {boxes}")
with open(boxes) as file:
    for line in file:
        words = line.split()
        if words and words[0] in layers:
            x1, y1, x2, y2 = (int(word) for word in words[1:5])
            # Spare cells and ECO wires are drawn 6 um wider, to be seen at the picture's scale
            grow = 6000 if words[0] in {"spare", "eco"} else 0
            top.shapes(layers[words[0]]).insert(pya.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

# Mark each overflowed tile of the global route, given in microns; a route without overflow writes no report
if "congestion" in globals() and os.path.exists(congestion):
    with open(congestion) as file:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", file.read()):
            x1, y1, x2, y2 = (int(float(value) * 1000) for value in match.groups())
            top.shapes(layers["overflow"]).insert(pya.Box(x1 - 4000, y1 - 4000, x2 + 4000, y2 + 4000))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, colour in COLOURS.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(COLOURS).index(name) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour if name != "die" else 0x000000
    node.dither_pattern = 0 if name not in {"die", "partial"} else (1 if name == "die" else 5)
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 650)
print(f"layout_image: wrote {image}")
