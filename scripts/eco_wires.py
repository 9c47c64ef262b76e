# Boxes of a revision's rerouted nets for scripts/layout_image.py

# Run with openroad -python: ECO_ODB (the revision's database), ECO_NETS (a
# file of net names) and ECO_BOXES (the boxes file to write). Macros, spare
# cells and the die are written too.

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_ODB"])
block = design.getBlock()
names = open(os.environ["ECO_NETS"]).read().split()

count = 0
with open(os.environ["ECO_BOXES"], "w") as file:
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            kind = "macro"
        elif re.match(r"^spare_\d+_", inst.getName()):
            kind = "spare"
        else:
            continue
        file.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                file.write(f"eco {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                count += 1
    die = block.getDieArea()
    file.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
print(f"eco_wires: {count} wire shapes of {len(names)} nets")
