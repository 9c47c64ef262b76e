#!/usr/bin/env python3
"""Find nets of a netlist that compute given functions of ports and registers"""

# Usage: find_taps.py NETLIST.v LIBERTY TAPS.tsv OUT.tsv
# The func rows of TAPS give a name, the support (comma-separated port nets or
# register instances) and a Python expression over s0, s1, ... in support
# order. Each net whose fan-in cone stops at exactly that support is
# simulated over every input pattern, and the smallest cone that equals the
# expression is the tap. A net that only gives the complement is reported and
# fails. OUT rows: name, net as the database names it, cone size.

import itertools
import re
import sys

OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO"}


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            text = text.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
            text = text.replace("*", " and ").replace("+", " or ")
            functions[(cell, pin)] = text
    return functions


def database_name(net):
    """Name of a Verilog net as the database gives it."""
    if net.startswith("\\"):
        return net[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return net


def main():
    netlist, liberty, taps_path, out_path = sys.argv[1:5]
    functions = liberty_functions(liberty)
    text = open(netlist).read()

    driver = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)\s*(?=[,)]|$)", body)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (master, name, pin, pins)
    instance_q = {}
    for net, (master, name, pin, pins) in driver.items():
        if pin == "Q":
            instance_q[database_name(name)] = net

    def cone(net, support, limit=64):
        """Nets of the cone of net down to the support, or None if it leaves it."""
        seen = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in support or current in seen:
                continue
            if current not in driver or driver[current][2] == "Q" or "tie" in driver[current][0]:
                return None
            seen.append(current)
            if len(seen) > limit:
                return None
            master, _, pin, pins = driver[current]
            stack.extend(value for key, value in pins.items() if key not in OUTPUTS)
        return seen

    def evaluate(net, values, cache):
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        master, _, pin, pins = driver[net]
        inputs = {key: evaluate(value, values, cache) for key, value in pins.items() if key not in OUTPUTS}
        result = bool(eval(functions[(master, pin)], {}, inputs))
        cache[net] = result
        return result

    rows = []
    for line in open(taps_path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4 or fields[1] != "func":
            continue
        name, _, support_text, expression = fields[:4]
        support = []
        for item in support_text.split(","):
            support.append(instance_q.get(item, item))
        support_set = set(support)
        found = []
        for net in driver:
            nets = cone(net, support_set)
            if not nets:
                continue
            reached = set()
            for inner in nets:
                reached.update(value for key, value in driver[inner][3].items() if key not in OUTPUTS and value in support_set)
            if reached != support_set:
                continue
            same = True
            complement = True
            for bits in itertools.product([False, True], repeat=len(support)):
                values = dict(zip(support, bits))
                wanted = bool(eval(expression, {}, {f"s{index}": bit for index, bit in enumerate(bits)}))
                seen = evaluate(net, values, {})
                same &= seen == wanted
                complement &= seen != wanted
                if not same and not complement:
                    break
            if same or complement:
                found.append((len(nets), net, "true" if same else "inverted"))
        same = sorted(entry for entry in found if entry[2] == "true")
        if not same:
            inverted = [entry[1] for entry in found]
            sys.exit(f"find_taps: no net computes {name}" + (f"; {inverted[0]} gives its complement" if inverted else ""))
        size, net, _ = same[0]
        print(f"find_taps: {name} is on {net} ({size} cells; {len(same)} nets match)")
        rows.append("\t".join([name, database_name(net), str(size)]))
    with open(out_path, "w") as file:
        file.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
