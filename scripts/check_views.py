#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "lsc"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TOLERANCE_NS = 0.010
SUPPLY_LAYER = "TopMetal1"

# The block is filled on these metal layers (scripts/fill.py), so its LEF
# obstructs the whole block on each of them; TopMetal2 is the top's
FILLED_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOP_LAYER = "TopMetal2"

# Port budget groups: name, direction, clock, port names
GROUPS = [
    ("retirement", "input", "clk_core", r"c[01]_ret_(valid|rec0|rec1)\[\d+\]"),
    ("ft_in", "input", "clk_core", r"ft_in\[\d+\]"),
    ("ft_out", "output", "clk_core", r"ft_out\[\d+\]"),
    ("trace", "output", "clk_core", r"trc_data\[\d+\]|trc_valid"),
    ("trc_ready", "input", "clk_core", r"trc_ready"),
    ("fault", "output", "clk_core", r"fault"),
    ("apb_in", "input", "pclk", r"apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])"),
    ("apb_out", "output", "pclk", r"apb_(prdata\[\d+\]|pready|pslverr)"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f"FAIL {text}")

    def note(self, text):
        print(f"views: {text}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text(errors="replace")


# LEF
def read_lef(path):
    text = re.sub(r"#.*", "", read_text(path))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    width, height = float(size[1]), float(size[2])
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        pins[name] = {
            "direction": direction[1].lower() if direction else "",
            "use": use[1].upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    return width, height, pins


def check_obstructions(report, lef_path):
    """The LEF obstructs the whole block on every filled metal layer and
    leaves TopMetal2 to the top."""
    report.note(f"obstructions of {lef_path}")
    text = re.sub(r"#.*", "", read_text(lef_path))
    width, height, _ = read_lef(lef_path)
    blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not blocks:
        report.fail("obstruction: the LEF has no OBS")
        return
    covered = {}
    for body in blocks:
        for layer, rects in re.findall(r"LAYER\s+(\S+)[^;]*;(.*?)(?=LAYER|$)", body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                x0, y0, x1, y1 = map(float, rect)
                whole = x0 <= 0.0 and y0 <= 0.0 and x1 >= width - 1e-3 and y1 >= height - 1e-3
                covered[layer] = covered.get(layer, False) or whole
    for layer in FILLED_METALS:
        if not covered.get(layer):
            report.fail(f"obstruction: {layer} is filled but the LEF does not obstruct the whole block on it")
    if TOP_LAYER in covered:
        report.fail(f"obstruction: the LEF obstructs {TOP_LAYER}, which is the top's")


def edges_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    found = set()
    if abs(x0) < 1e-6:
        found.add("west")
    if abs(x1 - width) < 1e-6:
        found.add("east")
    if abs(y0) < 1e-6:
        found.add("south")
    if abs(y1 - height) < 1e-6:
        found.add("north")
    return found


# Pin order: edge, span and pins of each group, as flow/pins.tcl reads them
def read_pin_order(path):
    groups = []
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        pins = []
        for word in words[3:]:
            bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus[2]), int(bus[3])
                step = 1 if last >= first else -1
                pins += [f"{bus[1]}[{bit}]" for bit in range(first, last + step, step)]
            else:
                pins.append(word)
        groups.append((words[0], float(words[1]), float(words[2]), pins))
    return groups


# Liberty, as write_timing_model writes it
def parse_liberty(text):
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}():;,]', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                node["attributes"][name] = "".join(word.strip('"') for word in tokens[position + 1:end])
                position = end + 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 1:close] if word != ","]
                position = close + 1
                if tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"], child["arguments"] = name, arguments
                    node["groups"].append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attributes"][name] = arguments
            else:
                raise ValueError(f"unexpected Liberty token {tokens[position]!r} after {name}")
        return node

    return group()


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def read_model(path):
    library = parse_liberty(read_text(path))["groups"]
    cells = [node for library_group in library for node in library_group["groups"] if node["type"] == "cell"]
    cells = [cell for cell in cells if cell["arguments"] == [DESIGN]]
    if len(cells) != 1:
        raise ValueError(f"{path} has no cell {DESIGN}")
    pins = {}

    def collect(node):
        for child in node["groups"]:
            if child["type"] == "pin":
                pins[child["arguments"][0]] = child
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    model = {}
    for name, pin in pins.items():
        arcs = []
        for timing in (node for node in pin["groups"] if node["type"] == "timing"):
            tables = {}
            for table in timing["groups"]:
                index = table["attributes"].get("index_1")
                tables[table["type"]] = (numbers(index) if index else None, numbers(table["attributes"]["values"]))
            arcs.append({
                "type": timing["attributes"].get("timing_type", "combinational"),
                "related": timing["attributes"].get("related_pin", ""),
                "tables": tables,
            })
        model[name] = {
            "direction": pin["attributes"].get("direction", ""),
            "capacitance": float(pin["attributes"].get("capacitance", 0)),
            "arcs": arcs,
        }
    return model


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) == 1:
        return values[0]
    at = 1
    while at < len(index) - 1 and load > index[at]:
        at += 1
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def arc_value(pin, kind, clock, load=0.0):
    """The model's worst figure of one kind for a pin, or None without an arc."""
    types = {"setup": ["setup_rising"], "hold": ["hold_rising"], "late": ["rising_edge"],
             "latency_min": ["min_clock_tree_path"], "latency_max": ["max_clock_tree_path"]}[kind]
    names = {"setup": ["rise_constraint", "fall_constraint"], "hold": ["rise_constraint", "fall_constraint"],
             "late": ["cell_rise", "cell_fall"], "latency_min": ["cell_rise"], "latency_max": ["cell_rise"]}[kind]
    found = [lookup(arc["tables"][name], load) for arc in pin["arcs"]
             if arc["type"] in types and arc["related"] in (clock, "") for name in names if name in arc["tables"]]
    return max(found) if found else None


# Verilog netlist: the top module's ports
def read_netlist_ports(path):
    text = read_text(path)
    module = re.search(rf"^module\s+{DESIGN}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {DESIGN}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module[1], re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_pins(report, lef_path, pins_path, netlist_path, models):
    report.note(f"pins of {lef_path}, {pins_path}, {netlist_path} and the models")
    width, height, lef = read_lef(lef_path)

    # Supply pins on TopMetal1 alone
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef.get(name)
        if not pin or pin["use"] != use:
            report.fail(f"pins: no {use} pin {name} in the LEF")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            report.fail(f"pins: {name} is on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
    extra = sorted(name for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND") and name not in ("VDD", "VSS"))
    if extra:
        report.fail(f"pins: supply pins other than VDD and VSS: {', '.join(extra)}")

    # Signal pins, each on one edge
    signal = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_edge = {}
    for name, pin in signal.items():
        edges = set()
        for shape in pin["shapes"]:
            edges |= edges_of(shape, width, height)
        if len(edges) != 1:
            report.fail(f"pins: {name} touches {len(edges)} edges of the die in the LEF")
            continue
        lef_edge[name] = edges.pop()

    # The same names everywhere. write_timing_model lists the supply ports as
    # plain inputs, which must have no arc.
    order = read_pin_order(pins_path)
    ordered = {pin: (edge, start, stop) for edge, start, stop, names in order for pin in names}
    netlist = read_netlist_ports(netlist_path)
    supplies = set(lef) - set(signal)
    named = {"LEF": set(signal), "pin order": set(ordered), "netlist": set(netlist)}
    for corner, model in models.items():
        named[f"model {corner}"] = set(model) - supplies
        for name in sorted(supplies & set(model)):
            if model[name]["arcs"]:
                report.fail(f"pins: the supply pin {name} has timing arcs in the model {corner}")
    for source, names in named.items():
        for name in sorted(names - named["LEF"]):
            report.fail(f"pins: {name} is in the {source} but not in the LEF")
        for name in sorted(named["LEF"] - names):
            report.fail(f"pins: {name} is in the LEF but not in the {source}")

    # Directions alike
    for name, pin in signal.items():
        for source, direction in [("netlist", netlist.get(name))] + [
                (f"model {corner}", model[name]["direction"] if name in model else None) for corner, model in models.items()]:
            if direction and direction != pin["direction"]:
                report.fail(f"pins: {name} is an {pin['direction']} in the LEF, an {direction} in the {source}")

    # Edge, span and order along the edge as the pin order writes them
    for edge, start, stop, names in order:
        length = width if edge in ("north", "south") else height
        last = None
        for name in names:
            if name not in lef_edge:
                continue
            if lef_edge[name] != edge:
                report.fail(f"pins: {name} is on the {lef_edge[name]} edge in the LEF, on the {edge} edge in the pin order")
                continue
            shapes = signal[name]["shapes"]
            centre = sum((shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
                         for shape in shapes) / len(shapes)
            if not start * length - 1.0 <= centre <= stop * length + 1.0:
                report.fail(f"pins: {name} lies at {centre:.2f} um, outside {start} to {stop} of the {edge} edge")
            if last is not None and centre <= last:
                report.fail(f"pins: {name} at {centre:.2f} um is out of the order written on the {edge} edge")
            last = centre

    counts = {edge: sum(1 for value in lef_edge.values() if value == edge) for edge in ("north", "east", "south", "west")}
    report.note("signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    return lef_edge


# Block timing as views_timing.tcl writes it: pass, kind, port, clock, value
def read_block(path):
    figures = {}
    lines = read_text(path).splitlines()
    for line in lines:
        words = line.split("\t")
        if len(words) != 5:
            raise ValueError(f"{path}: cannot read the line {line!r}")
        pass_name, kind, port, clock, value = words
        figures[(pass_name, kind, port, clock)] = float(value)
    if not figures:
        raise ValueError(f"{path} is empty")
    return figures


def check_timing(report, corner, model, block):
    """Rows of group, figure, clock, ports, timed ports, model, block, largest gap and what the model leaves out."""
    report.note(f"port timing of the model and the block at {corner}")
    rows = []
    for group, direction, clock, pattern in GROUPS:
        ports = sorted(name for name in model if re.fullmatch(pattern, name))
        if not ports:
            report.fail(f"{corner} {group}: no port of the model matches {pattern}")
            continue
        for kind in ["setup", "hold"] if direction == "input" else ["late"]:
            label = "c2q" if kind == "late" else kind
            ours_all, theirs_all, gaps, left = [], [], [], []
            for port in ports:
                # The tables are indexed by the driver's whole load: the SDC's load on the
                # port and the port net's own, which the model gives as the pin's capacitance
                load = 0.0
                if kind == "late":
                    if ("plain", "load", port, "-") not in block:
                        report.fail(f"{corner} {group} {port}: the block gives no load")
                        continue
                    load = block[("plain", "load", port, "-")] + model[port]["capacitance"]
                ours = arc_value(model[port], kind, clock, load)
                theirs = block.get(("plain", kind, port, clock))
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    report.fail(f"{corner} {group} {port} {label}: "
                                + ("the model has no arc" if ours is None else "the block has no path") + f" on {clock}")
                    continue
                gap = ours - theirs
                if abs(gap) > TOLERANCE_NS:
                    report.fail(f"{corner} {group} {port} {label}: model {ours:.4f} ns, block {theirs:.4f} ns, "
                                f"{gap * 1000:+.1f} ps apart")
                ours_all.append(ours)
                theirs_all.append(theirs)
                gaps.append(abs(gap))

                # An input's check leaves out the block's derates, and an output's
                # single arc the spread from its late to its early clock-to-output
                other = ("derated", kind, port, clock) if kind != "late" else ("plain", "early", port, clock)
                if other in block:
                    left.append(block[other] - theirs if kind != "late" else theirs - block[other])
            if not gaps:
                report.fail(f"{corner} {group} {label}: no port of the group is timed")
            rows.append((group, label, clock, len(ports), len(gaps),
                         max(ours_all, default=None), max(theirs_all, default=None),
                         max(gaps, default=None), max(left, default=None)))

    for clock in sorted({clock for _, _, clock, _ in GROUPS}):
        if clock not in model:
            report.fail(f"{corner}: the model has no clock pin {clock}")
            continue
        for kind in ("latency_min", "latency_max"):
            ours = arc_value(model[clock], kind, "")
            theirs = block.get(("plain", kind, "-", clock))
            if ours is None or theirs is None:
                report.fail(f"{corner} {clock} {kind}: " + ("the model has no clock tree arc" if ours is None else "no block figure"))
                continue
            gap = ours - theirs
            if abs(gap) > TOLERANCE_NS:
                report.fail(f"{corner} {clock} {kind}: model {ours:.4f} ns, block {theirs:.4f} ns, {gap * 1000:+.1f} ps apart")
            rows.append((f"{clock} tree", kind.replace("latency_", ""), clock, 1, 1, ours, theirs, abs(gap), None))
        mean = block.get(("plain", "latency_mean", "-", clock))
        if mean is None:
            report.fail(f"{corner} {clock}: no mean latency from the block")
        else:
            rows.append((f"{clock} tree", "mean", clock, 1, 1, None, mean, None, None))
    return rows


def show(value, scale=1.0, digits=3):
    return "-" if value is None else f"{value * scale:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of one revision's views")
    parser.add_argument("block", help="folder of the routed block's port timing (block_CORNER.tsv)")
    parser.add_argument("--lef", help="LEF to check in place of the folder's")
    parser.add_argument("--liberty", action="append", default=[], help="model to check in place of the folder's, by its corner in the name")
    arguments = parser.parse_args()

    report = Report()
    views, block_dir = Path(arguments.views), Path(arguments.block)
    models, blocks = {}, {}
    try:
        for corner in CORNERS:
            path = next((Path(given) for given in arguments.liberty if corner in Path(given).name),
                        views / f"{DESIGN}_{corner}.lib")
            report.note(f"reading {path}")
            models[corner] = read_model(path)
            blocks[corner] = read_block(block_dir / f"block_{corner}.tsv")
        check_pins(report, arguments.lef or views / f"{DESIGN}.lef", views / f"{DESIGN}.pins", views / f"{DESIGN}.v", models)
        check_obstructions(report, arguments.lef or views / f"{DESIGN}.lef")
        tables = {corner: check_timing(report, corner, models[corner], blocks[corner]) for corner in CORNERS}
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.fail(f"cannot run: {error}")
        print("views check FAILED")
        return 1

    for corner, rows in tables.items():
        print(f"\n{corner}: worst figure of each group in ns, largest gap and what the model leaves out in ps")
        print(f"{'group':<14}{'figure':<7}{'clock':<10}{'ports':>6}{'timed':>7}{'model':>9}{'block':>9}{'gap':>7}{'left out':>10}")
        for group, kind, clock, count, timed, ours, theirs, gap, left in rows:
            print(f"{group:<14}{kind:<7}{clock:<10}{count:>6}{timed:>7}{show(ours):>9}{show(theirs):>9}"
                  f"{show(gap, 1000, 1):>7}{show(left, 1000, 0):>10}")

    if report.failures:
        print(f"\nviews check FAILED: {report.failures} failures")
        return 1
    print(f"\nviews check passed: pins alike, port timing within {TOLERANCE_NS * 1000:.0f} ps at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
