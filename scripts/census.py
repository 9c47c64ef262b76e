#!/usr/bin/env python3
"""Buffer census: repair and clock buffers by step, reason, net class and
level, the longest repeater chains, repeaters on the worst paths and the
workload's power by class, from the dumps of scripts/census.tcl.

Usage: census.py DUMPS [--power INSTANCES_TSV] [--spacing UM] [--out FILE]

DUMPS is the folder that scripts/census.tcl wrote. INSTANCES_TSV is the
per-cell power table of a sign-off run (power/instances.tsv). SPACING is the
repeater spacing of the specification, against which a run of repeaters on
a worst path is judged. Every table goes to standard output and to FILE.
A missing or malformed input stops the census with an error.
"""

import argparse
import collections
import math
import os
import re
import sys

# Databases in flow order and the step that each one's new cells came from
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")

STEPS = [
    ("place_gp", "global placement"),
    ("place_resized", "placement repair"),
    ("cts", "tree stage"),
    ("groute", "global route"),
    ("routed", "detailed route"),
    ("closed", "closure"),
]

REASONS = [
    (r"^(wire|max_length)\d", "wire length"),
    (r"^fanout\d", "fanout"),
    (r"^load_slew\d", "transition"),
    (r"^max_cap\d", "capacitance"),
    (r"^(rebuffer|split)\d", "setup"),
    (r"^(input|output)\d", "port buffer"),
    (r"^scan_(in|out)_buffer_", "scan port buffer"),
    (r"^sram_output_buffer_", "SRAM output wire (closure)"),
    (r"^wide_\d", "wide net tree"),
]

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|sram_clock|clk_core_)")


def fail(message):
    print(f"census: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, columns):
    if not os.path.exists(path):
        fail(f"cannot read {path}")
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            # Names as the database spells them carry escapes that the timer's lack
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if len(fields) < columns:
                fail(f"{path}:{number}: {len(fields)} fields, {columns} expected")
            rows.append(fields)
    return rows


def cell_class(name, master):
    """The class of a cell, as scripts/report_placed.tcl gives it."""
    if master.startswith("RM_"):
        return "macro"
    if SPARE_NAME.match(name):
        return "spare"
    if "fill" in master or "decap" in master:
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if "df" in master and master.startswith("sg13g2_") and re.match(r"sg13g2_s?df", master):
        return "flop"
    if CLOCK_NAME.match(name):
        return "clock buffer"
    if "lgcp" in master:
        return "clock gate"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
        if re.match(r"^_\d+_$", name):
            return "synthesis buffer"
        if re.match(r"^hold\d", name):
            return "hold buffer"
        return "repair buffer"
    return "logic"


def table(title, header, rows, out):
    out.append("")
    out.append(title)
    out.append("")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out.append(line)
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    out.append(line)
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    out.append(line)


def region(x, y, macros):
    """Name the part of the floorplan that a point lies in."""
    if not macros:
        return "?"
    bottom = min(box[1] for box in macros)
    top = max(box[3] for box in macros)
    middle = sum((box[0] + box[2]) / 2 for box in macros) / len(macros)
    west = [box for box in macros if (box[0] + box[2]) / 2 < middle]
    east = [box for box in macros if (box[0] + box[2]) / 2 >= middle]
    if y < bottom:
        return "south band"
    if y > top:
        return "north"
    if x < min(box[0] for box in west):
        return "west band"
    if x > max(box[2] for box in east):
        return "east band"
    if max(box[2] for box in west) < x < min(box[0] for box in east):
        return "spine"
    return "channel"


def spare_connections(dumps, final):
    """Problems with how the spares of the signed-off database are connected."""
    pins = {}
    for name, kind, driver, loads, _ in read_tsv(os.path.join(dumps, "nets.tsv"), 5):
        if driver and not driver.startswith("PORT:"):
            pins[driver] = (name, kind, driver, "output")
        for load in loads.split(";"):
            if load and not load.startswith("PORT:"):
                pins[load] = (name, kind, driver, "input")
    problems = []
    for name in final:
        group, kind = SPARE_NAME.match(name).group(1, 2)
        own_tie = re.compile(rf"^spare_{group}_tie_\d+/L_LO$")
        connected = {pin.rsplit("/", 1)[1]: value for pin, value in pins.items() if pin.rsplit("/", 1)[0] == name}
        if kind in ("flop", "pflop"):
            if not own_tie.match(connected.get("D", ("", "", "", ""))[2]):
                problems.append(f"{name}/D is not on its group's tie")
            if connected.get("CLK", ("", ""))[1] != "CLOCK":
                problems.append(f"{name}/CLK is not on a clock net")
            reset = connected.get("RESET_B", ("", "", "", ""))[2]
            if not reset or "tie" in reset:
                problems.append(f"{name}/RESET_B is not on a reset")
            if "Q" not in connected or "SCD" not in connected:
                problems.append(f"{name} is not on a scan chain")
        elif kind in ("tie",):
            continue
        elif kind in ("tiehi", "diode"):
            if connected:
                problems.append(f"{name} is connected")
        else:
            for pin, value in connected.items():
                if value[3] == "output":
                    problems.append(f"{name}/{pin} drives a net")
                elif not own_tie.match(value[2]):
                    problems.append(f"{name}/{pin} is not on its group's tie")
    return problems


def spare_census(dumps, insts, staged, out):
    """Spare cells by type in each stage, and each group's place and ties; the failures."""
    failures = []
    final = {name: value[0] for name, value in insts.items() if SPARE_NAME.match(name)}
    if not final and not staged:
        return failures
    counts = {}
    labels = [label for label, _ in STEPS] if staged else []
    for label in labels:
        for name, master in read_tsv(os.path.join(dumps, f"cells_{label}.tsv"), 2):
            if SPARE_NAME.match(name):
                counts.setdefault(master, {}).setdefault(label, 0)
                counts[master][label] += 1
    if labels:
        first = labels[0]
        rows = []
        lost = []
        for master in sorted(counts):
            row = [master] + [counts[master].get(label, 0) for label in labels]
            rows.append(row)
            for label in labels:
                if counts[master].get(label, 0) < counts[master].get(first, 0):
                    lost.append(f"{counts[master][first] - counts[master].get(label, 0)} {master} in {label}")
        rows.append(["all"] + [sum(counts[master].get(label, 0) for master in counts) for label in labels])
        table("Spare cells by type in each stage's database", ["Cell"] + labels, rows, out)
        for item in lost:
            failures.append(f"spare cells lost: {item}")

    macros = []
    path = os.path.join(dumps, "macros.tsv")
    if os.path.exists(path):
        macros = [tuple(float(value) for value in fields[1:5]) for fields in read_tsv(path, 5)]
    groups = {}
    for name in final:
        group = SPARE_NAME.match(name).group(1)
        groups.setdefault(group, []).append(name)
    rows = []
    area = 0.0
    for group in sorted(groups):
        names = groups[group]
        cells = [insts[name] for name in names]
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        area += sum(cell[3] for cell in cells)
        ties = [insts[name] for name in names if SPARE_NAME.match(name).group(2) == "tie"]
        farthest = max((abs(tie[1] - x) + abs(tie[2] - y) for tie in ties), default=float("nan"))
        flops = sum(1 for name in names if SPARE_NAME.match(name).group(2) == "flop")
        rows.append([group, f"{x:.0f}", f"{y:.0f}", region(x, y, macros), len(names), flops, len(ties),
                     f"{farthest:.1f}"])
    table("Spare groups of the signed-off database", ["Group", "x um", "y um", "Region", "Cells", "Flops",
          "Ties", "Farthest tie um"], rows, out)
    out.append(f"Spares: {len(final)} cells, {area:.0f} um2 "
               f"({100 * len(final) / max(len(insts), 1):.2f}% of {len(insts)} cells)")

    # Reach of the groups from every register of the signed-off database
    centres = []
    for group in sorted(groups):
        cells = [insts[name] for name in groups[group]]
        centres.append((sum(cell[1] for cell in cells) / len(cells), sum(cell[2] for cell in cells) / len(cells)))
    flops = [value for name, value in insts.items() if not SPARE_NAME.match(name) and re.match(r"sg13g2_s?df", value[0])]
    if centres and flops:
        farthest = max(min(abs(flop[1] - x) + abs(flop[2] - y) for x, y in centres) for flop in flops)
        out.append(f"Farthest register from the centre of its nearest spare group: {farthest:.0f} um "
                   f"(350 um at global placement)")

    problems = spare_connections(dumps, final)
    for problem in problems[:10]:
        out.append(f"FAIL spare: {problem}")
    if problems:
        failures.append(f"{len(problems)} spare pins are connected otherwise than the spare stage left them")
        return failures
    out.append("Spare connections: every gate input and flop D on its group's tie, every gate output open, "
               "every flop on a clock, a reset and a scan chain")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps")
    parser.add_argument("--power")
    parser.add_argument("--spacing", type=float, default=0.0)
    parser.add_argument("--out")
    args = parser.parse_args()
    out = []

    # Cells of the signed-off database
    insts = {}
    for name, master, x, y, area in read_tsv(os.path.join(args.dumps, "insts.tsv"), 5):
        insts[name] = (master, float(x), float(y), float(area))
    classes = {name: cell_class(name, value[0]) for name, value in insts.items()}

    # First database that holds each cell
    # (only when the dumps hold every stage; a census of one database leaves the step table out)
    first = {}
    staged = all(os.path.exists(os.path.join(args.dumps, f"cells_{label}.tsv")) for label, _ in STEPS)
    if staged:
        for label, step in STEPS:
            for name, master in read_tsv(os.path.join(args.dumps, f"cells_{label}.tsv"), 2):
                if name not in first:
                    first[name] = step
        for name in insts:
            if name not in first:
                fail(f"{name} is in no stage database")
    else:
        first = {name: "this database" for name in insts}

    # Nets: driver and loads, pin names inst/pin or PORT:name
    nets = {}
    driven_by = {}
    net_of_input = {}
    for name, kind, driver, loads, cap in read_tsv(os.path.join(args.dumps, "nets.tsv"), 5):
        loads = [load for load in loads.split(";") if load]
        nets[name] = (kind, driver, loads, float(cap) if cap else 0.0)
        if driver and not driver.startswith("PORT:"):
            driven_by[driver.rsplit("/", 1)[0]] = name
        for load in loads:
            net_of_input.setdefault(load.rsplit("/", 1)[0], []).append(name)

    def inst_of(pin):
        return None if pin.startswith("PORT:") else pin.rsplit("/", 1)[0]

    repair = {name for name, value in classes.items() if value == "repair buffer"}
    hold = {name for name, value in classes.items() if value == "hold buffer"}
    chain_cells = repair | hold

    # Buffer trees: from each net whose driver is no repair or hold buffer,
    # through the repair and hold buffers that it feeds
    trees = []
    tree_of = {}
    for name, (kind, driver, loads, cap) in nets.items():
        source = inst_of(driver) if driver else None
        if kind == "CLOCK" or source in chain_cells:
            continue
        buffers = []
        sinks = []
        depth = 0
        longest = []
        stack = [(name, 0, [])]
        while stack:
            net, level, path = stack.pop()
            for load in nets[net][2]:
                inst = inst_of(load)
                if inst in chain_cells and inst in driven_by:
                    buffers.append(inst)
                    stack.append((driven_by[inst], level + 1, path + [inst]))
                else:
                    sinks.append(load)
                    if level > depth or not longest:
                        if level >= depth:
                            depth = level
                            longest = path
        if not buffers:
            continue
        tree = {"net": name, "driver": driver, "buffers": buffers, "sinks": sinks, "depth": depth, "chain": longest}
        trees.append(tree)
        for buffer in buffers:
            tree_of[buffer] = tree

    # Net class of a tree, from its driver and its sinks
    # Port buffers pass on the class of their port
    port_of_buffer = {}
    for name, (kind, driver, loads, cap) in nets.items():
        if driver.startswith("PORT:"):
            for load in loads:
                inst = inst_of(load)
                if inst and re.match(r"^input\d+$", inst):
                    port_of_buffer[inst] = driver[5:]

    def net_class(tree):
        driver = tree["driver"] or ""
        source = driver[5:] if driver.startswith("PORT:") else driver.rsplit("/", 1)[0]
        source = port_of_buffer.get(source, source)
        if re.search(r"rst|reset", tree["net"]):
            return "reset and scan enable"
        pin = driver.rsplit("/", 1)[-1]
        if re.match(r"ft_in", source) or source.startswith("u_ft."):
            return "feed-through"
        if re.match(r"c[01]_ret_", source) or source.startswith("u_packer"):
            return "retirement streams"
        if "u_sram" in source or re.search(r"rd_q", source):
            return "ring read data"
        if re.match(r"(rst_core_n|presetn|scan_en|test_mode)$", source) or "rst" in source or "reset" in source:
            return "reset and scan enable"
        if len(tree["sinks"]) >= 32 or any(re.search(r"u_sram/[AB]_(ADDR|MEN|WEN|REN)", sink) for sink in tree["sinks"]):
            return "wide enables"
        return "other"

    # Reason of a repair buffer: from its name, else from its tree
    def reason(name):
        for pattern, label in REASONS:
            if re.match(pattern, name):
                return label
        if re.match(r"^place\d", name):
            tree = tree_of.get(name)
            if tree and len(tree["sinks"]) > 8:
                return "fanout (global placement, by its tree)"
            return "transition or capacitance (global placement, by its tree)"
        return "other"

    area_of = lambda names: sum(insts[name][3] for name in names)

    # Cells by class
    by_class = collections.defaultdict(list)
    for name, value in classes.items():
        by_class[value].append(name)
    order = ["flop", "logic", "synthesis buffer", "repair buffer", "clock buffer", "hold buffer", "clock gate", "tie",
             "antenna", "macro"]
    rows = [[value, len(by_class[value]), f"{area_of(by_class[value]):,.0f}"] for value in order]
    placed = [name for name, value in classes.items() if value not in ("fill",)]
    rows.append(["cells as placed (no fill, macros in)", len(placed), f"{area_of([n for n in placed if classes[n] != 'macro']):,.0f} (standard cells)"])
    table("Cells by class", ["Class", "Cells", "Area, um2"], rows, out)

    # Repair buffers by step and by reason
    steps = [step for _, step in STEPS] if staged else ["this database"]
    counts = collections.Counter((first[name], reason(name)) for name in repair)
    reasons = sorted({reason for _, reason in counts}, key=lambda label: -sum(counts[(step, label)] for step in steps))
    rows = []
    for label in reasons:
        row = [label] + [counts[(step, label)] or "" for step in steps]
        row.append(sum(counts[(step, label)] for step in steps))
        rows.append(row)
    rows.append(["all"] + [sum(counts[(step, label)] for label in reasons) or "" for step in steps] + [len(repair)])
    table("Repair buffers by the step that inserted them and by reason", ["Reason"] + steps + ["All"], rows, out)

    # By net class and size
    counts = collections.Counter()
    areas = collections.Counter()
    tree_counts = collections.Counter()
    unassigned = 0
    for name in repair:
        tree = tree_of.get(name)
        label = net_class(tree) if tree else "no buffer tree found (driver is a clock or port cell)"
        counts[label] += 1
        areas[label] += insts[name][3]
    for tree in trees:
        tree_counts[net_class(tree)] += 1
    rows = [[label, counts[label], f"{areas[label]:,.0f}", tree_counts.get(label, "")] for label, _ in counts.most_common()]
    table("Repair buffers by net class (the class of the net that each buffer tree serves; wide enables: "
          "trees that reach SRAM address or enable pins or 32 sinks or more)",
          ["Net class", "Buffers", "Area, um2", "Nets"], rows, out)

    # Masters of the repair buffers
    counts = collections.Counter(insts[name][0] for name in repair)
    rows = [[master, count, f"{area_of([n for n in repair if insts[n][0] == master]):,.0f}"] for master, count in counts.most_common()]
    table("Repair buffers by cell", ["Cell", "Buffers", "Area, um2"], rows, out)

    # Longest repeater chains
    rows = []
    for tree in sorted(trees, key=lambda tree: (-tree["depth"], -len(tree["buffers"])))[:15]:
        points = [inst_of(tree["driver"])] if tree["driver"] and not tree["driver"].startswith("PORT:") else []
        xs = [insts[name][1] for name in tree["buffers"] + points if name in insts]
        ys = [insts[name][2] for name in tree["buffers"] + points if name in insts]
        for sink in tree["sinks"]:
            inst = inst_of(sink)
            if inst in insts:
                xs.append(insts[inst][1])
                ys.append(insts[inst][2])
        span = (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0.0
        chain = tree["chain"]
        rows.append([tree["net"][:48], net_class(tree).split(" (")[0], len(tree["sinks"]), len(tree["buffers"]),
                     tree["depth"], f"{span:.0f}", f"{chain[0]} .. {chain[-1]}" if chain else ""])
    table("Longest repeater chains: buffer trees by the most repair and hold buffers in series",
          ["Net", "Class", "Sinks", "Buffers", "In series", "Span, um", "Chain"], rows, out)

    # Clock tree: levels from the clk_core port, roles, the last shared cell
    clock = {}
    sinks = {}
    for fields in read_tsv(os.path.join(args.dumps, "clock.tsv"), 4):
        if fields[1] == "SINK":
            sinks[fields[0]] = (float(fields[2]), float(fields[3]))
        else:
            clock[fields[0]] = (fields[1], float(fields[2]), float(fields[3]) if fields[3] else None)
    children = collections.defaultdict(list)
    parent = {}
    for name, (kind, driver, loads, cap) in nets.items():
        if kind != "CLOCK":
            continue
        source = "PORT:" + driver[5:] if driver.startswith("PORT:") else inst_of(driver)
        for load in loads:
            inst = inst_of(load)
            if inst in clock:
                children[source].append(inst)
                parent[inst] = source
            elif load in sinks:
                children[source].append(load)
                parent[load] = source

    def role(name):
        if name.startswith("sram_clock"):
            return "SRAM branch"
        if name.startswith("clk_core_pad_"):
            return "balance pads"
        if name.startswith("clk_core_tree_delay"):
            return "shared delay"
        if re.match(r"clk_core_(trunk|hub|spine_trunk|tap)", name):
            return "hub and trunk"
        if name.startswith("clk_core_"):
            return "region branches and roots"
        if name.startswith("clkload"):
            return "dummy loads"
        kids = children.get(name, [])
        if any(kid in sinks for kid in kids):
            return "leaves"
        if "lgcp" in clock[name][0]:
            return "clock gates"
        return "inner levels"

    level = {}
    for port in ("PORT:clk_core", "PORT:pclk"):
        stack = [(port, 0)]
        while stack:
            node, depth = stack.pop()
            for kid in children.get(node, []):
                if kid in clock:
                    level[kid] = (port[5:], depth + 1)
                    stack.append((kid, depth + 1))
    roles = ["hub and trunk", "shared delay", "region branches and roots", "balance pads", "inner levels", "leaves",
             "dummy loads", "clock gates", "SRAM branch"]
    depth_max = max(depth for _, depth in level.values())
    counts = collections.Counter((level[name][1], role(name)) for name in level if level[name][0] == "clk_core")
    rows = []
    for depth in range(1, depth_max + 1):
        row = [depth] + [counts[(depth, label)] or "" for label in roles]
        row.append(sum(counts[(depth, label)] for label in roles))
        rows.append(row)
    totals = [sum(counts[(depth, label)] for depth in range(1, depth_max + 1)) for label in roles]
    rows.append(["all"] + totals + [sum(totals)])
    table("clk_core tree cells by level (cells from the port) and role", ["Level"] + roles + ["All"], rows, out)
    pclk_cells = [name for name in level if level[name][0] == "pclk"]
    buffers = [name for name in clock if classes.get(name) == "clock buffer"]
    out.append("")
    out.append(f"Clock buffers (class clock buffer): {len(buffers)}; pclk tree cells: {len(pclk_cells)}; "
               f"cells on no tree from a clock port: {len([n for n in clock if n not in level])}")

    # Leaves: sinks per leaf
    sizes = collections.Counter()
    for name in clock:
        count = sum(1 for kid in children.get(name, []) if kid in sinks)
        if count:
            sizes[count] += 1
    leaves = sum(sizes.values())
    registers = sum(size * count for size, count in sizes.items())
    out.append(f"Leaves (cells that drive register or SRAM clock pins): {leaves} for {registers} pins, "
               f"{registers / leaves:.2f} a leaf; by size " + ", ".join(f"{size}:{sizes[size]}" for size in sorted(sizes)))

    # Last cell shared by every clk_core flop and the mean flop delay past it
    flops = [pin for pin in sinks if classes.get(inst_of(pin)) == "flop"]
    core_flops = []
    for pin in flops:
        node = pin
        chain = []
        while node in parent:
            node = parent[node]
            chain.append(node)
        if node == "PORT:clk_core":
            core_flops.append((pin, chain))
    shared = None
    if core_flops:
        common = set(core_flops[0][1])
        for _, chain in core_flops[1:]:
            common &= set(chain)
        # the deepest common cell is the one nearest the flops on any chain
        for node in core_flops[0][1]:
            if node in common:
                shared = node
                break
    if shared is None or shared.startswith("PORT:"):
        out.append("Last shared cell: none, the flops share only the port")
        shared_arrival = 0.0
    else:
        shared_arrival = clock[shared][2]
        out.append(f"Last cell shared by all {len(core_flops)} clk_core flops: {shared} ({clock[shared][0]}), "
                   f"output at {shared_arrival:.3f} ns (slow, late)")
    delays = [sinks[pin][0] - shared_arrival for pin, _ in core_flops]
    if delays:
        out.append(f"clk_core flop arrival past it: mean {sum(delays) / len(delays):.3f} ns, "
                   f"min {min(delays):.3f}, max {max(delays):.3f} ns")

    # Repeaters in series on the worst setup paths
    rows = []
    over_count = collections.Counter()
    worst_runs = collections.Counter()
    paths = read_tsv(os.path.join(args.dumps, "paths.tsv"), 4)
    for group, endpoint, slack, points in paths:
        cells = []
        for point in points.split(" "):
            pin = point.rsplit("@", 1)[0]
            inst = inst_of(pin) if "/" in pin else None
            if inst in insts and (not cells or cells[-1] != inst):
                cells.append(inst)
        run = []
        best = []
        for inst in cells:
            master = insts[inst][0]
            if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
                run.append(inst)
                if len(run) > len(best):
                    best = list(run)
            else:
                run = []
        worst_runs[group] = max(worst_runs[group], len(best))
        if len(best) > 6:
            length = 0.0
            points = [cells[cells.index(best[0]) - 1]] + best if cells.index(best[0]) > 0 else best
            for a, b in zip(points, points[1:]):
                length += abs(insts[a][1] - insts[b][1]) + abs(insts[a][2] - insts[b][2])
            # Levels that the fanout limit asks of the buffer tree that the run belongs to,
            # with one load of each net kept free for an antenna diode
            trees_of_run = [tree_of[name] for name in best if name in tree_of]
            sinks_of_tree = max((len(tree["sinks"]) for tree in trees_of_run), default=1)
            levels = math.ceil(math.log(sinks_of_tree, 7)) if sinks_of_tree > 7 else 0
            by_length = int(length // args.spacing) if args.spacing else 0
            verdict = "needed" if len(best) <= levels + by_length else "over"
            over_count[verdict] += 1
            rows.append([group, endpoint[:50], slack, len(best), f"{length:.0f}", by_length, sinks_of_tree, levels,
                         verdict, f"{best[0]} .. {best[-1]}"])
    out.append("")
    out.append("Most repeaters in series on the worst 100 setup paths of each group: " +
               ", ".join(f"{group} {count}" for group, count in sorted(worst_runs.items())))
    out.append(f"Paths with more than 6 repeaters in series: {len(rows)}, of which {over_count['over']} have more "
               f"than their length and their tree's fanout levels ask")
    if rows:
        rows.sort(key=lambda row: (row[8] != "over", float(row[2])))
        table("Worst setup paths with more than 6 repeaters in series (length: Manhattan distance through the "
              "repeaters' centres; by length: repeaters that the length asks at the specification's spacing; "
              "levels: what the fanout limit of 8, less one load for an antenna diode, asks of a tree of that many sinks)",
              ["Group", "Endpoint", "Slack", "Repeaters", "Length, um", "By length", "Tree sinks", "Levels",
               "Verdict", "Run"], rows[:40], out)
        if len(rows) > 40:
            out.append(f"... and {len(rows) - 40} more paths")

    # Power on the workload by class
    if args.power:
        totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        missing = 0
        for fields in read_tsv(args.power, 6)[1:]:
            name = fields[0]
            value = classes.get(name)
            if value is None:
                missing += 1
                continue
            if value in ("clock buffer", "clock gate"):
                label = "clock network (buffers, dummy loads, gates)"
            elif value == "flop":
                label = "registers"
            elif value == "macro":
                label = "SRAMs"
            elif value in ("repair buffer", "hold buffer"):
                label = f"{value}s"
            else:
                label = "combinational logic (with synthesis buffers, ties)"
            for index in range(3):
                totals[label][index] += float(fields[2 + index]) * 1e3
        rows = [[label, f"{values[0]:.2f}", f"{values[1]:.2f}", f"{values[2]:.3f}", f"{sum(values):.2f}"]
                for label, values in sorted(totals.items(), key=lambda item: -sum(item[1]))]
        grand = [sum(values[index] for values in totals.values()) for index in range(3)]
        rows.append(["all", f"{grand[0]:.2f}", f"{grand[1]:.2f}", f"{grand[2]:.3f}", f"{sum(grand):.2f}"])
        table("Power on the workload by class, mW (sign-off's per-cell table, typical corner)",
              ["Class", "Internal", "Switching", "Leakage", "Total"], rows, out)
        if missing:
            out.append(f"{missing} cells of the power table are not in the database (filler or antenna cells)")

    failures = spare_census(args.dumps, insts, staged, out)

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    for failure in failures:
        print(f"census: FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
