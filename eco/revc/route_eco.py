# Route revision C's changed nets with every other net held

import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["REVC_OUT"]
changed = set(open(os.path.join(out, "changed_nets.txt")).read().split())

tech = Tech()
for lef in os.environ["REVC_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(out, "patched.def"))
block = design.getBlock()
print(f"route_eco: {len(changed)} changed nets", flush=True)

# Turn every other routed signal net into a special net with the same shapes,
# so that the router sees them as fixed and cannot move them
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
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
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_eco: held {held} nets as special wiring ({shapes} shapes)", flush=True)

# Route the changed nets alone
threads = os.environ.get("REVC_THREADS", "4")
for command in [
    f"set_thread_count {threads}",
    "set_routing_layers -signal Metal1-Metal5",
    "global_route -allow_congestion -verbose",
    "detailed_route -verbose 1"
    f" -output_drc {out}/route_drc.rpt",
]:
    print(f"route_eco: {command}", flush=True)
    design.evalTclString(command)

# The router must leave no violation, since no held net may move to mend one
report = os.path.join(out, "route_drc.rpt")
violations = open(report).read().count("violation type:") if os.path.exists(report) else 0
print(f"route_eco: {violations} routing violations left", flush=True)
if violations:
    print(f"route_eco: FAIL the changed nets' routes leave {violations} violations ({report})")
    sys.exit(1)

# Each changed net must now have a wire
unrouted = [name for name in sorted(changed) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    print(f"route_eco: FAIL {len(unrouted)} changed nets have no wire, such as {unrouted[0]}")
    sys.exit(1)
design.evalTclString(f"write_def {out}/routed_changed.def")
print(f"route_eco: routed {len(changed)} nets into {out}/routed_changed.def", flush=True)
