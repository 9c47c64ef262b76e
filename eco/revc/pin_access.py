# Spare pins that the base's Metal2 wiring leaves no room to reach

# Run with openroad -python. REVC_BASE_ODB names the closed base and
# REVC_ACCESS the table to write: spare instance, signal pins, pins that are
# blocked. A pin is blocked when every point along its Metal1 shape lies
# within REVC_ACCESS_CLEARANCE um (default 0.31: the Metal2 space of 0.21 um
# and half a Via1 landing) of a Metal2 wire or via pad of another net, since
# a held route then cannot drop a via onto it. eco/revc/assign_spares.py
# counts each blocked pin that a delta cell would use as extra wire length.

import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["REVC_BASE_ODB"])
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
clearance = int(float(os.environ.get("REVC_ACCESS_CLEARANCE", "0.31")) * unit)
bucket = 5 * unit

spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
regions = []
for inst in spares:
    box = inst.getBBox()
    regions.append((box.xMin() - bucket, box.yMin() - bucket, box.xMax() + bucket, box.yMax() + bucket))


def near_spares(x1, y1, x2, y2):
    return any(x1 <= rx2 and x2 >= rx1 and y1 <= ry2 and y2 >= ry1 for rx1, ry1, rx2, ry2 in regions)


# Metal2 shapes of every routed net near a spare, by 5 um bucket
grid = {}


def add(net, x1, y1, x2, y2):
    if not near_spares(x1, y1, x2, y2):
        return
    for bx in range((x1 - clearance) // bucket, (x2 + clearance) // bucket + 1):
        for by in range((y1 - clearance) // bucket, (y2 + clearance) // bucket + 1):
            grid.setdefault((bx, by), []).append((net, x1, y1, x2, y2))


shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    name = net.getName()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer is not None and layer.getName() == "Metal2":
                        add(name, x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())
                        shapes += 1
            elif box.getTechLayer().getName() == "Metal2":
                add(name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes += 1


def blocked(iterm, net_name):
    """Whether every point along the pin's Metal1 shapes is too near another net's Metal2."""
    points = []
    for layer, rect in iterm.getGeometries():
        if layer is None or layer.getName() != "Metal1":
            continue
        cx, cy = (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2
        step = unit // 20
        if rect.dx() >= rect.dy():
            points += [(x, cy) for x in range(rect.xMin(), rect.xMax() + 1, step)]
        else:
            points += [(cx, y) for y in range(rect.yMin(), rect.yMax() + 1, step)]
    if not points:
        return False
    for x, y in points:
        near = False
        for other, x1, y1, x2, y2 in grid.get((x // bucket, y // bucket), []):
            if other != net_name and x1 - clearance <= x <= x2 + clearance and y1 - clearance <= y <= y2 + clearance:
                near = True
                break
        if not near:
            return False
    return True


rows = []
total = 0
for inst in spares:
    pins = []
    closed = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pins.append(iterm.getMTerm().getName())
        net = iterm.getNet()
        if blocked(iterm, net.getName() if net is not None else ""):
            closed.append(iterm.getMTerm().getName())
    total += len(closed)
    rows.append(f"{inst.getName()}\t{','.join(pins)}\t{','.join(closed)}\n")
with open(os.environ["REVC_ACCESS"], "w") as file:
    file.writelines(rows)
print(f"pin_access: {len(spares)} spares, {shapes} Metal2 shapes near them, {total} pins blocked")
