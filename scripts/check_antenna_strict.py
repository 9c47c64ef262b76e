#!/usr/bin/env python3
# Strict antenna count of a GDS

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULE_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                          "rule_decks")

# The kit's antenna deck counts any diffusion on the whole net, so a gate
# whose driver joins only through a higher metal passes. This copy drops the
# net-wide diode flag and zeroes a layer's ratio only where a diode or a
# driver joins through that layer or those below it. Metal and gates inside
# the SRAM macros count too, which check_antennas does not see.
STRICT_EDITS = [
    "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]

STEP_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def write_deck(path):
    """Write the strict copy of the kit's antenna deck, and check that each edit took."""
    source = os.path.join(RULE_DECKS, "antenna.drc")
    if not os.path.isfile(source):
        sys.exit(f"antenna: FAIL, no antenna deck at {source}")
    command = ["sed", "-e", STRICT_EDITS[0], "-e", f"s|^ *script_dir = .*|script_dir = '{RULE_DECKS}'|", source]
    text = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    needed = ["put('has_diode', 0)", "{ \"d\" => diode, var =>", "area(d) > 0.16 ? 0 : area(#{var})",
              f"script_dir = '{RULE_DECKS}'"]
    missing = [piece for piece in needed if piece not in text]
    if missing:
        sys.exit(f"antenna: FAIL, the kit's deck no longer takes the strict edits ({missing[0]} not found)")
    with open(path, "w") as stream:
        stream.write(text)


def read_markers(path):
    """Return (category, cell, values) of each marker in a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category, cell, values))
    return markers


def describe(category, values):
    """Return the gate box and the ratio that a marker reports."""
    box = ""
    ratios = {}
    for value in values:
        match = re.match(r"polygon: \((.*)\)", value)
        if match:
            points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            box = f"gate at ({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f}) um"
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    step = category.split("_", 1)[1] if "_" in category else ""
    ratio = ratios.get(STEP_RATIO.get(step, ""))
    return box, ratio


def main():
    parser = argparse.ArgumentParser(description="Count antenna ratios strictly in a GDS; fail on any marker")
    parser.add_argument("gds")
    parser.add_argument("--top", default="lsc")
    parser.add_argument("--work", default="build/checks/antenna")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"antenna: FAIL, no GDS at {arguments.gds}")
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict.drc")
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    write_deck(deck)

    # Run the deck
    print(f"antenna: strict count of {arguments.gds} ({arguments.threads} threads), log in {log}", flush=True)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"antenna: FAIL, the deck did not end within {arguments.timeout} s")
        return 1
    if result.returncode != 0 or not os.path.isfile(report):
        print(f"antenna: FAIL, KLayout ended with {result.returncode} and report {'present' if os.path.isfile(report) else 'missing'}")
        return 1
    with open(log) as stream:
        text = stream.read()
    if "Executing rule Ant.i" not in text:
        print("antenna: FAIL, the log does not show the last rule (Ant.i)")
        return 1

    # Report each marker
    markers = read_markers(report)
    counts = collections.Counter(category for category, cell, values in markers)
    gates = set()
    for category, cell, values in markers:
        box, ratio = describe(category, values)
        gates.add((cell, box))
        figure = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        print(f"antenna: {category} in {cell}: {figure}, {box}")
    print(f"antenna: {len(markers)} markers on {len(gates)} gates"
          + "".join(f", {name} {count}" for name, count in sorted(counts.items())))
    if markers:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
