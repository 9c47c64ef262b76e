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
CUT_BELOW_ABOVE = {}
BIN_UM = 20.0


def say(text):
    print(f"check_current_density: {text}", flush=True)


def fail(problems, kind, text):
    """Prints the first few failures of each kind and counts them all."""
    problems[kind] += 1
    if problems[kind] <= 5:
        say(f"FAIL {text}")


def dump_geometry(layout_path, lef_path, nets, out_path):
    """Runs inside openroad -python: supply wires, vias and pin shapes of each net, in microns."""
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
    found = {}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            continue
        wires = []
        vias = []
        for swire in net.getSWires():
            for box in swire.getWires():
                corners = [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    if cuts:
                        vias.append([cuts[0].getTechLayer().getName(), *corners, len(cuts)])
                    else:
                        params = via.getViaParams()
                        vias.append([params.getCutLayer().getName(), *corners,
                                     params.getNumCutRows() * params.getNumCutCols()])
                else:
                    wires.append([box.getTechLayer().getName(), *corners])

        # Pins of cells and macros, which the solver joins to the grid
        pins = []
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                pins.append([layer.getName(), rect.xMin() / units, rect.yMin() / units,
                             rect.xMax() / units, rect.yMax() / units])
        found[name] = {"wires": wires, "vias": vias, "pins": pins}
    with open(out_path, "w") as stream:
        json.dump(found, stream)


def read_limits(lef_path):
    """DCCURRENTDENSITY AVERAGE of each layer, with its type and minimum width."""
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
                layers[name] = {"type": None, "width": None, "limit": None}
                order.append(name)
            elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name is not None and words[0] == "WIDTH" and len(words) >= 2:
                layers[name]["width"] = float(words[1])
            elif name is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", words[2]):
                    raise ValueError(f"{lef_path}:{number}: cannot read '{line.strip()}'")
                layers[name]["limit"] = float(words[2])

    # Cut layers by the routing layers on either side
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    for layer in order:
        if layers[layer]["type"] != "CUT":
            continue
        index = order.index(layer)
        below = [other for other in order[:index] if other in routing]
        above = [other for other in order[index + 1:] if other in routing]
        if below and above:
            CUT_BELOW_ABOVE[(below[-1], above[0])] = layer
    return layers


class Shapes:
    """Boxes of one layer, found by a coarse grid."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, box):
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(column, row)].append(box)

    def holding(self, point):
        tolerance = 1e-4
        x, y = point
        return [box for box in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), [])
                if box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance]


def across(box, start, end):
    """Width of a box across the direction of a segment."""
    dx = abs(end[0] - start[0])
    dy = abs(end[1] - start[1])
    if dx == dy == 0:
        return min(box[2] - box[0], box[3] - box[1])
    return box[3] - box[1] if dx >= dy else box[2] - box[0]


def check_net(net, csv_path, geometry, layers, report):
    """Judges every segment and via of one net; returns the number of failures."""
    wires = collections.defaultdict(Shapes)
    for layer, *box in geometry["wires"]:
        wires[layer].add(box)
    pins = collections.defaultdict(Shapes)
    for layer, *box in geometry["pins"]:
        pins[layer].add(box)
    vias = collections.defaultdict(Shapes)
    for layer, *box, cuts in geometry["vias"]:
        vias[layer].add((*box, cuts))

    # Read the solver's segments
    problems = collections.Counter()
    worst = {}
    guessed = collections.Counter()
    pin_worst = {}
    via_current = collections.defaultdict(float)
    rows = 0
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    with open(csv_path) as stream:
        lines = [(number, line) for number, line in enumerate(stream, 1) if not line.startswith("#")]
    numbers = [number for number, _ in lines]
    reader = zip(numbers, csv.reader(line for _, line in lines))
    _, first = next(reader, (0, None))
    if first is None or [word.strip() for word in first] != header:
        fail(problems, "header", f"{csv_path} has the header {first}, not {header}")
        return 1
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

        # Sum the current of each via, which the solver may split over several resistors
        if lower != upper:
            cut = CUT_BELOW_ABOVE.get((lower, upper)) or CUT_BELOW_ABOVE.get((upper, lower))
            held = (vias[cut].holding(end) or vias[cut].holding(start)) if cut else []
            if not held:
                fail(problems, "via", f"{csv_path}:{number}: no {cut} via of {net} at {end} or {start}")
                continue
            via_current[(cut, tuple(held[0]))] += amperes
            continue

        # Take the width of the widest supply wire that holds the whole segment
        at_start = wires[lower].holding(start)
        at_end = wires[lower].holding(end)
        both = [across(box, start, end) for box in at_start if box in at_end]
        if both:
            width = max(both)
        elif at_start and at_end:
            width = min(max(across(box, start, end) for box in at_start), max(across(box, start, end) for box in at_end))

        # Leave the joins into cell and macro pins to their own layouts, and report them apart
        elif pins[lower].holding(start) or pins[lower].holding(end):
            if amperes > pin_worst.get(lower, (-1,))[0]:
                pin_worst[lower] = (amperes, start)
            continue
        else:
            width = layers[lower]["width"]
            guessed[lower] += 1
        limit = layers[lower]["limit"]
        if limit is None:
            fail(problems, "no limit", f"{lower} carries current and has no DCCURRENTDENSITY")
            continue
        density = amperes * 1e3 / width
        if density > worst.get(lower, (-1,))[0]:
            worst[lower] = (density, start)
        if density > limit:
            fail(problems, lower, f"{net} {lower} {amperes * 1e3:.3f} mA over {width:.3f} um "
                 f"from ({start[0]:.2f}, {start[1]:.2f}) to ({end[0]:.2f}, {end[1]:.2f}): "
                 f"{density:.3f} mA/um, limit {limit:g}")
    if not rows:
        fail(problems, "empty", f"{csv_path} has no segments")

    # Judge each via by its current per cut. The kit states its cut limits per cut, as its design
    # rules do, and not per square micron as LEF defines them.
    for (cut, box), amperes in via_current.items():
        cuts = box[4]
        limit = layers[cut]["limit"]
        if limit is None:
            fail(problems, "no limit", f"{cut} carries current and has no DCCURRENTDENSITY")
            continue
        per_cut = amperes * 1e3 / cuts
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if per_cut > worst.get(cut, (-1,))[0]:
            worst[cut] = (per_cut, centre)
        if per_cut > limit:
            fail(problems, cut, f"{net} {cut} {amperes * 1e3:.3f} mA through {cuts} cuts "
                 f"at ({centre[0]:.2f}, {centre[1]:.2f}): {per_cut:.3f} mA per cut, limit {limit:g}")

    # Summary by layer
    for layer in [name for name in layers if name in worst]:
        value, place = worst[layer]
        unit = "mA per cut" if layers[layer]["type"] == "CUT" else "mA/um"
        share = 100 * value / layers[layer]["limit"]
        line = (f"{net} {layer}: worst {value:.4f} {unit} ({share:.0f}% of {layers[layer]['limit']:g}) "
                f"at ({place[0]:.2f}, {place[1]:.2f}), {problems[layer]} over")
        if guessed[layer]:
            line += f", {guessed[layer]} segments off every shape judged at the minimum width"
        say(line)
        report.append([net, layer, f"{value:.4f}", unit, layers[layer]["limit"], problems[layer], guessed[layer]])
    for layer, (amperes, place) in pin_worst.items():
        say(f"{net} {layer}: largest current into a pin {amperes * 1e3:.4f} mA at ({place[0]:.2f}, {place[1]:.2f}), not judged")
    for kind, count in problems.items():
        if count > 5:
            say(f"FAIL {net}: {count - 5} more of kind '{kind}'")
    return sum(problems.values())


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the technology LEF")
    parser.add_argument("currents", nargs="*", help="NET.current.csv files of sign-off's ir check")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="database, or a DEF read with --lef")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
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
        layers = read_limits(arguments.lef)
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
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__),
               "--dump", arguments.odb, arguments.lef, ",".join(nets), geometry_path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode or not os.path.isfile(geometry_path):
        say(f"FAIL openroad could not read {arguments.odb}:\n{result.stdout}{result.stderr}")
        return 1
    with open(geometry_path) as stream:
        geometry = json.load(stream)
    os.remove(geometry_path)

    # Check each net
    failures = 0
    report = []
    for net, path in nets.items():
        if net not in geometry or not geometry[net]["wires"]:
            say(f"FAIL net {net} has no supply wires in {arguments.odb}")
            failures += 1
            continue
        say(f"checking {net} from {path}")
        failures += check_net(net, path, geometry[net], layers, report)
    if not report:
        failures += 1
        say("FAIL nothing was judged")
    with open(os.path.join(arguments.work, "summary.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "layer", "worst", "unit", "limit", "over", "minimum_width_segments"])
        writer.writerows(report)

    if failures:
        say(f"FAIL, {failures} segments, vias or inputs")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
