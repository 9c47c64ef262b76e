# Route revision C's changed nets with every other net held

import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["REVC_OUT"]
changed = set(open(os.path.join(out, "changed_nets.txt")).read().split())

# Held nets that an earlier round had to release, when REVC_RELEASE_ROUNDS
# allows any: each is routed again with the changed nets and counted apart
released_path = os.path.join(out, "released_nets.txt")
released = set(open(released_path).read().split()) if os.path.exists(released_path) else set()
routed = changed | released

tech = Tech()
for lef in os.environ["REVC_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(out, "patched.def"))
block = design.getBlock()
print(f"route_eco: {len(changed)} changed nets, {len(released)} held nets released", flush=True)

# A released net is routed anew beside the changed ones
for name in released:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# The router's patch rectangles (DEF RECT, which pads a short wire end to the
# minimum area) are not in the wire paths that dbWirePathItr walks, so they
# are read from the DEF. Without them the held wiring lacked those pads, and
# the changed nets were routed within spacing of them (9 spacing violations
# at held wires' ends in sign-off's routing check on run r44).
patches = {}
net_name = None
section = False
rect = re.compile(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
with open(os.path.join(out, "patched.def")) as file:
    for line in file:
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net_name = start.group(1)
        for layer, x, y, dx1, dy1, dx2, dy2 in rect.findall(line):
            x, y = int(x), int(y)
            patches.setdefault(net_name, []).append(
                (layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))

# Supply nets are special already, and no round may release them
supplies = {net.getName() for net in block.getNets() if net.isSpecial()}

# Turn every other routed signal net into a special net with the same shapes,
# so that the router sees them as fixed and cannot move them
held = 0
shapes = 0
patched = 0
layers = {layer.getName(): layer for layer in block.getDataBase().getTech().getLayers()}
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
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
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, layers[layer], x1, y1, x2, y2, "NONE")
        shapes += 1
        patched += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_eco: held {held} nets as special wiring ({shapes} shapes, {patched} of them patch rectangles)", flush=True)
if patched == 0:
    print("route_eco: FAIL no patch rectangle was read from the DEF")
    sys.exit(1)

# Route the changed nets alone
threads = os.environ.get("REVC_THREADS", "4")
for command in [
    f"set_thread_count {threads}",
    # Metal1 only inside the pins' vias: a Metal1 segment of the route shorted
    # the VSS rail on run r43's base
    "set_routing_layers -signal Metal2-Metal5",
    "global_route -allow_congestion -verbose",
    "detailed_route -verbose 1"
    f" -droute_end_iter {os.environ.get('REVC_DRT_ITERS', '64')} -output_drc {out}/route_drc.rpt",
]:
    print(f"route_eco: {command}", flush=True)
    design.evalTclString(command)

# The router must leave no violation, since no held net may move to mend one
report = os.path.join(out, "route_drc.rpt")
text = open(report).read() if os.path.exists(report) else ""
violations = text.count("violation type:")
print(f"route_eco: {violations} routing violations left", flush=True)
if violations:
    held = set()
    for line in text.splitlines():
        if "srcs:" in line:
            held.update(name[4:] for name in line.split()
                        if name.startswith("net:") and name[4:] not in routed and name[4:] not in supplies)
    rounds = int(os.environ.get("REVC_RELEASE_ROUNDS", "0"))
    done = int(open(released_path + ".rounds").read()) if os.path.exists(released_path + ".rounds") else 0
    if held and done < rounds:
        with open(released_path, "w") as file:
            file.write("\n".join(sorted(released | held)) + "\n")
        with open(released_path + ".rounds", "w") as file:
            file.write(f"{done + 1}\n")
        print(f"route_eco: releasing {len(held)} held nets for round {done + 2}: {' '.join(sorted(held))}")
        sys.exit(3)
    print(f"route_eco: FAIL the changed nets' routes leave {violations} violations ({report})")
    sys.exit(1)

# Each changed net must now have a wire
unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    print(f"route_eco: FAIL {len(unrouted)} changed nets have no wire, such as {unrouted[0]}")
    sys.exit(1)
design.evalTclString(f"write_def {out}/routed_changed.def")
with open(os.path.join(out, "rerouted_nets.txt"), "w") as file:
    file.write("\n".join(sorted(routed)) + "\n")
print(f"route_eco: routed {len(changed)} changed and {len(released)} released nets into {out}/routed_changed.def",
      flush=True)
