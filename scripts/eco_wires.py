# Boxes of a revision's rerouted nets for scripts/layout_image.py

# Run with openroad -python: ECO_ODB (the revision's database), ECO_NETS (a
# file of net names) and ECO_BOXES (the boxes file to write). Macros, spare
# cells and the die are written too. With ECO_LAYERS (a TSV file to write)
# and optionally ECO_RELEASED (a file of the nets among ECO_NETS that were
# released neighbours), the drawn wire length and the vias of the nets are
# counted by layer, the changed and the released nets apart.

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_ODB"])
block = design.getBlock()
names = open(os.environ["ECO_NETS"]).read().split()

released = set(open(os.environ["ECO_RELEASED"]).read().split()) if os.environ.get("ECO_RELEASED") else set()
layers = {}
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
                kind = "released" if name in released else "changed"
                if box.isVia():
                    key = (kind, box.getTechVia().getName() if box.getTechVia() else "via", "via")
                    layers[key] = layers.get(key, 0) + 1
                else:
                    length = max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                    key = (kind, box.getTechLayer().getName(), "wire")
                    layers[key] = layers.get(key, 0) + length
    die = block.getDieArea()
    file.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
print(f"eco_wires: {count} wire shapes of {len(names)} nets")
if os.environ.get("ECO_LAYERS"):
    units = block.getDbUnitsPerMicron()
    with open(os.environ["ECO_LAYERS"], "w") as file:
        file.write("# nets\tlayer or via\tdrawn wire um or vias (scripts/eco_wires.py)\n")
        for kind, layer, what in sorted(layers):
            value = layers[(kind, layer, what)]
            value = f"{value / units:.1f}" if what == "wire" else str(value)
            file.write(f"{kind}\t{layer}\t{value}\n")
            print(f"eco_wires: {kind} nets, {layer}: {value}{' um' if what == 'wire' else ' vias'}")
