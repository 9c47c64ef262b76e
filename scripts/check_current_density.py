#!/usr/bin/env python3
# Power grid current density check

import argparse
import collections
import csv
import glob
import json
import os
import re
import subprocess
import sys

RESULTS = "build/flow/results/ihp-sg13g2/lsc/base"
TECH_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
BIN_UM = 20.0
TOLERANCE_UM = 1e-4
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def say(text):
    print(f"check_current_density: {text}", flush=True)


def fail(problems, kind, text):
    """Prints the first few failures of each kind and counts them all."""
    problems[kind] += 1
    if problems[kind] <= 5:
        say(f"FAIL {text}")


def dump_geometry(layout_path, lef_path, nets, out_path):
    """Runs inside openroad -python: supply wires, via pads, vias and pins of each net, in microns."""
    from openroad import Design, Tech

    tech = Tech()
    if layout_path.endswith(".def"):
        tech.readLef(lef_path)
        design = Design(tech)
        design.readDef(layout_path)
    else:
        design = Design(tech)
        design.readDb(layout_path)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    def microns(box, dx=0, dy=0):
        return [(box.xMin() + dx) / units, (box.yMin() + dy) / units,
                (box.xMax() + dx) / units, (box.yMax() + dy) / units]

    # Take the routing pitches from the layout's own technology, as the solver does
    pitches = {layer.getName(): max(layer.getPitch(), 1) / units
               for layer in block.getTech().getLayers() if layer.getRoutingLevel() != 0}
    found = {"pitches": pitches, "nets": {}}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            continue
        wires = []
        pads = []
        vias = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    wires.append([box.getTechLayer().getName(), *microns(box)])
                    continue

                # Keep the metal of each via, which the solver merges with the wires
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes = via.getBoxes()
                cuts = [shape for shape in shapes if shape.getTechLayer().getType() == "CUT"]
                pads.extend([shape.getTechLayer().getName(), *microns(shape, x, y)]
                            for shape in shapes if shape.getTechLayer().getType() == "ROUTING")
                if cuts:
                    vias.append([cuts[0].getTechLayer().getName(), *microns(box), len(cuts)])
                else:
                    params = via.getViaParams()
                    vias.append([params.getCutLayer().getName(), *microns(box),
                                 params.getNumCutRows() * params.getNumCutCols()])

        # Add the pins of cells, macros and the block, which the solver joins to the grid
        pins = []
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                pins.append([layer.getName(), *microns(rect)])
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                pins.extend([box.getTechLayer().getName(), *microns(box)]
                            for box in bpin.getBoxes() if not box.isVia())
        found["nets"][name] = {"wires": wires, "pads": pads, "vias": vias, "pins": pins}
    with open(out_path, "w") as stream:
        json.dump(found, stream)


def read_limits(lef_path):
    """DCCURRENTDENSITY AVERAGE of each layer with its type, and the cut layer between two routing layers."""
    layers = {}
    order = []
    name = None
    with open(lef_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            # Layer definitions open without a semicolon, unlike layer references in vias and properties
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {"type": None, "limit": None}
                order.append(name)
            elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", words[2]):
                    raise ValueError(f"{lef_path}:{number}: cannot read '{line.strip()}'")
                layers[name]["limit"] = float(words[2])

    # Name each cut layer by the routing layers on either side
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    cut_between = {}
    for layer in order:
        if layers[layer]["type"] != "CUT":
            continue
        index = order.index(layer)
        below = [other for other in order[:index] if other in routing]
        above = [other for other in order[index + 1:] if other in routing]
        if below and above:
            cut_between[(below[-1], above[0])] = layer
            cut_between[(above[0], below[-1])] = layer
    return layers, cut_between


class Shapes:
    """Boxes of one layer, found by a coarse grid."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, box):
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(column, row)].append(box)

    def holding(self, point):
        x, y = point
        return [box for box in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), [])
                if box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM]

    def near(self, point, reach):
        """Boxes within reach of a point along both axes, keyed by their last field."""
        x, y = point
        found = {}
        for column in range(int((x - reach) // BIN_UM), int((x + reach) // BIN_UM) + 1):
            for row in range(int((y - reach) // BIN_UM), int((y + reach) // BIN_UM) + 1):
                for box in self.bins.get((column, row), []):
                    if max(box[0] - x, x - box[2], box[1] - y, y - box[3]) <= reach + TOLERANCE_UM:
                        found[box[-1]] = box
        return found


def across(box, start, end):
    """Width of a box across the direction of a segment."""
    dx = abs(end[0] - start[0])
    dy = abs(end[1] - start[1])
    if dx == dy == 0:
        return min(box[2] - box[0], box[3] - box[1])
    return box[3] - box[1] if dx >= dy else box[2] - box[0]


def merge_reach(pitches):
    """How far the solver can move a node on each routing layer.

    The solver merges the nodes of one shape that lie within half its node pitch,
    min(10 um, 10 routing pitches), along both axes, and moves their connections onto
    the node it keeps. Either end of a via row can therefore lie off the via by up to
    this distance, and several vias can share one row.
    """
    return {layer: min(10.0, 10 * pitch) / 2 for layer, pitch in pitches.items()}


def check_net(net, csv_path, geometry, layers, cut_between, reach, report):
    """Judges every row of one net's current file; returns the number of failures."""
    metal = collections.defaultdict(Shapes)
    for kind in ("wires", "pads", "pins"):
        for layer, *box in geometry[kind]:
            metal[layer].add(box)
    vias = collections.defaultdict(Shapes)
    for index, (layer, *box, cuts) in enumerate(geometry["vias"]):
        vias[layer].add((*box, cuts, index))

    # Read the solver's rows
    problems = collections.Counter()
    judged = collections.Counter()
    worst = {}
    parent = {}
    via_rows = []
    off_via = collections.Counter()
    rows = 0
    with open(csv_path) as stream:
        lines = [(number, line) for number, line in enumerate(stream, 1) if not line.startswith("#")]
    numbers = [number for number, _ in lines]
    reader = zip(numbers, csv.reader(line for _, line in lines))
    _, first = next(reader, (0, None))
    if first is None or [word.strip() for word in first] != HEADER:
        fail(problems, "header", f"{csv_path} has the header {first}, not {HEADER}")
        return 1

    def root(index):
        while parent.setdefault(index, index) != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for number, row in reader:
        try:
            lower, x0, y0, upper, x1, y1, amperes = row
            start = (float(x0), float(y0))
            end = (float(x1), float(y1))
            amperes = abs(float(amperes))
        except ValueError:
            fail(problems, "unread", f"{csv_path}:{number}: cannot read {row}")
            continue
        rows += 1
        if lower not in layers or upper not in layers:
            fail(problems, "layer", f"{csv_path}:{number}: layer {lower} or {upper} is not in the technology LEF")
            continue

        # Find the vias a via row stands for, and join them into one group
        if lower != upper:
            cut = cut_between.get((lower, upper))
            if cut is None or lower not in reach or upper not in reach:
                fail(problems, "layer", f"{csv_path}:{number}: no cut layer joins {lower} and {upper}")
                continue
            below = vias[cut].near(start, reach[lower])
            candidates = [index for index in vias[cut].near(end, reach[upper]) if index in below]
            if not candidates:
                fail(problems, "unmatched", f"{csv_path}:{number}: {cut} row from ({start[0]:.4f}, {start[1]:.4f}) "
                     f"on {lower} to ({end[0]:.4f}, {end[1]:.4f}) on {upper} matches no {cut} via of {net}")
                continue
            if not (vias[cut].holding(start) or vias[cut].holding(end)):
                off_via[cut] += 1
            for index in candidates[1:]:
                parent[root(index)] = root(candidates[0])
            via_rows.append((candidates[0], amperes))
            judged[cut] += 1
            continue

        # Take the width of the widest shape that holds the whole segment
        if layers[lower]["type"] != "ROUTING":
            fail(problems, "layer", f"{csv_path}:{number}: segment on {lower}, which is not a routing layer")
            continue
        at_start = metal[lower].holding(start)
        at_end = metal[lower].holding(end)
        both = [across(box, start, end) for box in at_start if box in at_end]
        if both:
            width = max(both)
        elif at_start and at_end:
            width = min(max(across(box, start, end) for box in at_start),
                        max(across(box, start, end) for box in at_end))
        else:
            fail(problems, "unmatched", f"{csv_path}:{number}: {lower} segment from ({start[0]:.4f}, {start[1]:.4f}) "
                 f"to ({end[0]:.4f}, {end[1]:.4f}) matches no {lower} shape of {net}")
            continue
        limit = layers[lower]["limit"]
        if limit is None:
            fail(problems, "no limit", f"{lower} carries current and has no DCCURRENTDENSITY")
            continue
        judged[lower] += 1
        density = amperes * 1e3 / width
        if density > worst.get(lower, (-1,))[0]:
            worst[lower] = (density, start)
        if density > limit:
            fail(problems, lower, f"{net} {lower} {amperes * 1e3:.3f} mA over {width:.3f} um "
                 f"from ({start[0]:.2f}, {start[1]:.2f}) to ({end[0]:.2f}, {end[1]:.2f}): "
                 f"{density:.3f} mA/um, limit {limit:g}")
    if not rows:
        fail(problems, "empty", f"{csv_path} has no rows")

    # Sum the current and the cuts of each group of vias
    current = collections.defaultdict(float)
    for index, amperes in via_rows:
        current[root(index)] += amperes
    members = collections.defaultdict(list)
    for index in list(parent):
        members[root(index)].append(geometry["vias"][index])
    unused = len(geometry["vias"]) - len(parent)

    # Judge each group by its current per cut. The kit states its cut limits per cut, as its design
    # rules do, and not per square micron as LEF defines them.
    for group, amperes in current.items():
        cut = members[group][0][0]
        cuts = sum(via[5] for via in members[group])
        limit = layers[cut]["limit"]
        if limit is None:
            fail(problems, "no limit", f"{cut} carries current and has no DCCURRENTDENSITY")
            continue
        per_cut = amperes * 1e3 / cuts
        centre = (sum(via[1] + via[3] for via in members[group]) / (2 * len(members[group])),
                  sum(via[2] + via[4] for via in members[group]) / (2 * len(members[group])))
        if per_cut > worst.get(cut, (-1,))[0]:
            worst[cut] = (per_cut, centre)
        if per_cut > limit:
            fail(problems, cut, f"{net} {cut} {amperes * 1e3:.3f} mA through {cuts} cuts of "
                 f"{len(members[group])} vias at ({centre[0]:.2f}, {centre[1]:.2f}): "
                 f"{per_cut:.3f} mA per cut, limit {limit:g}")

    # Summarize by layer
    for layer in [name for name in layers if name in worst]:
        value, place = worst[layer]
        unit = "mA per cut" if layers[layer]["type"] == "CUT" else "mA/um"
        share = 100 * value / layers[layer]["limit"]
        line = (f"{net} {layer}: {judged[layer]} rows, worst {value:.4f} {unit} "
                f"({share:.0f}% of {layers[layer]['limit']:g}) at ({place[0]:.2f}, {place[1]:.2f}), "
                f"{problems[layer]} over")
        if off_via[layer]:
            line += f", {off_via[layer]} rows with both ends off their via"
        say(line)
        report.append([net, layer, judged[layer], f"{value:.4f}", unit, layers[layer]["limit"],
                       problems[layer], off_via[layer]])
    if unused:
        say(f"{net}: {unused} vias have no row in {csv_path}")
    say(f"{net}: {sum(judged.values())} of {rows} rows judged")
    for kind, count in problems.items():
        if count > 5:
            say(f"FAIL {net}: {count - 5} more of kind '{kind}'")
    return sum(problems.values())


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the technology LEF")
    parser.add_argument("currents", nargs="*", help="NET.current.csv files of sign-off's ir check")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="database, or a DEF read with --lef")
    parser.add_argument("--lef", default=os.path.expandvars(TECH_LEF))
    parser.add_argument("--work", default="build/checks/current_density")
    parser.add_argument("--dump", nargs=4, metavar=("LAYOUT", "LEF", "NETS", "OUT"), help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        layout_path, lef_path, nets, out_path = arguments.dump
        dump_geometry(layout_path, lef_path, nets.split(","), out_path)
        return 0

    currents = arguments.currents or sorted(glob.glob("build/signoff/full/ir/*.current.csv"))
    missing = [path for path in [arguments.odb, arguments.lef] + currents if not os.path.isfile(path)]
    if not currents:
        missing.append("build/signoff/full/ir/*.current.csv")
    if missing:
        say(f"FAIL missing input: {', '.join(missing)}")
        return 1

    # Read the limits
    try:
        layers, cut_between = read_limits(arguments.lef)
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    for name, layer in layers.items():
        if layer["limit"] is not None:
            unit = "mA per cut" if layer["type"] == "CUT" else "mA/um"
            say(f"limit {name} {layer['limit']:g} {unit}")

    # Read the supply shapes from the database
    nets = {os.path.basename(path).split(".current.csv")[0]: path for path in currents}
    os.makedirs(arguments.work, exist_ok=True)
    geometry_path = os.path.join(arguments.work, "geometry.json")
    say(f"reading the shapes of {', '.join(nets)} from {arguments.odb}")
    command = ["openroad", "-threads", "1", "-python", "-exit", os.path.abspath(__file__),
               "--dump", arguments.odb, arguments.lef, ",".join(nets), geometry_path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode or not os.path.isfile(geometry_path):
        say(f"FAIL openroad could not read {arguments.odb}:\n{result.stdout}{result.stderr}")
        return 1
    with open(geometry_path) as stream:
        geometry = json.load(stream)
    os.remove(geometry_path)
    reach = merge_reach(geometry["pitches"])

    # Check each net
    failures = 0
    report = []
    for net, path in nets.items():
        if net not in geometry["nets"] or not geometry["nets"][net]["wires"]:
            say(f"FAIL net {net} has no supply wires in {arguments.odb}")
            failures += 1
            continue
        say(f"checking {net} from {path}")
        failures += check_net(net, path, geometry["nets"][net], layers, cut_between, reach, report)
    if not report:
        failures += 1
        say("FAIL nothing was judged")
    with open(os.path.join(arguments.work, "summary.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "layer", "rows", "worst", "unit", "limit", "over", "off_via"])
        writer.writerows(report)

    if failures:
        say(f"FAIL, {failures} rows, via groups or inputs")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
