#!/usr/bin/env python3
# Density fill of the block's GDS
#
# Two generators, each unchanged and called where it is installed:
#   - OpenROAD's density_fill with the platform's fill rules (fill.json of
#     the flow's ihp-sg13g2 platform: 2 x 5 um shapes on Metal1 to Metal5,
#     5 x 10 um on TopMetal1, 1.0 um from other metal, 4.9 um on TopMetal1),
#     run by scripts/fill_db.tcl on the routed database in a session that never
#     writes it;
#   - the kit's generator (libs.tech/klayout/tech/scripts/filler.py and the
#     fill macros that it runs), which fills Activ and GatPoly, the only fill of
#     those layers, and fills the gaps that the first leaves on the metals with
#     its own shapes, 0.42 um from other metal (MFil.c).
# With --kit-skip no_metal, both leave Metal1 to Metal5 to scripts/fill_metal.py
# and fill Activ, GatPoly and TopMetal1 alone.
# The kit's generator fills the inside of a seal ring. The block has none, and
# its keep-outs are in the database, so this script:
#   1. writes a scratch copy of the GDS with OpenROAD's fill (less each shape in
#      a keep-out or a pin's clearance), a ring on EdgeSeal around the fill area
#      (the outline, --inset um inside the block's edge) and nofill shapes over
#      the floorplan's keep-outs and the pins' clearances,
#   2. runs the kit's generator on that copy,
#   3. copies the fill shapes alone into the block's top cell, flat, leaving out
#      TopMetal2, which belongs to the top.
# The scratch shapes (ring, nofill) never reach the output.
#
# Usage: fill.py --gds IN.gds --keepouts KEEPOUTS.txt --metal-fill FILL.txt
#                --work DIR --out OUT.gds
# KEEPOUTS.txt and FILL.txt come from scripts/fill_db.tcl.

import argparse
import os
import subprocess
import sys
import time

import klayout.db as kdb

# GDS numbers of the kit's layers, as the kit's fill macros name them
DRAWN = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
         "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22
NOFILL = 23
EDGESEAL = (39, 0)

# Layers that the block fills; TopMetal2 stays empty
FILLED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
OWN_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Fill stays this far inside the block's edge: the kit's largest spacing of fill
# to other metal (TM1Fil.c, 3 um), so that anything the top draws against the
# edge keeps every fill spacing
FILL_INSET = 3.0

# The floorplan's keep-outs (SRAM halos, gaps between SRAM backs) hold the
# macros and their pin access on Metal4 and below: no fill there on these layers.
# Metal5 and TopMetal1 pass over them, as the supply straps do.
KEEPOUT_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"]

# Clearance of fill around each block pin, on the pin's layer and the metal
# layers next to it, so that the top reaches the pin from any side and by via.
# The supply pins are the TopMetal1 stripes, which the top joins from TopMetal2
# above: they get the clearance on TopMetal1 alone.
PIN_CLEARANCE = 2.0
SUPPLY_PIN_LAYER = "TopMetal1"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def say(text):
    print(f"fill: {text}", flush=True)


def read_keepouts(path):
    die, keepouts, pins = None, [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "die" and len(words) == 5:
                    die = [float(w) for w in words[1:]]
                elif words[0] == "keepout" and len(words) == 5:
                    keepouts.append([float(w) for w in words[1:]])
                elif words[0] == "pin" and len(words) == 6:
                    pins.append((words[1], [float(w) for w in words[2:]]))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"fill: {path}:{number}: unparsed line: {line.rstrip()}")
    if die is None or not keepouts or not pins:
        sys.exit(f"fill: {path}: needs a die, keep-outs and pins "
                 f"(read {die is not None}, {len(keepouts)}, {len(pins)})")
    return die, keepouts, pins


def pin_layers(layer):
    """Metal layers on which a pin on layer keeps fill away."""
    if layer not in METALS:
        sys.exit(f"fill: pin on layer {layer}, which is not a metal layer of the kit")
    if layer == SUPPLY_PIN_LAYER:
        return [layer]
    index = METALS.index(layer)
    return METALS[max(0, index - 1):index + 2]


def dbox(box):
    return kdb.DBox(box[0], box[1], box[2], box[3])


def scratch(layout, top, die, keepouts, pins, inset):
    """Add the ring and the nofill shapes to the top cell."""
    dbu = layout.dbu
    outline = kdb.Region(dbox(die).to_itype(dbu))
    inside = outline.sized(int(round(-inset / dbu)))
    ring = outline.sized(int(round(20.0 / dbu))) - inside
    top.shapes(layout.layer(*EDGESEAL)).insert(ring)

    for name in KEEPOUT_LAYERS:
        shapes = top.shapes(layout.layer(DRAWN[name], NOFILL))
        for box in keepouts:
            shapes.insert(dbox(box))

    for layer, box in pins:
        clear = dbox(box).enlarged(PIN_CLEARANCE, PIN_CLEARANCE)
        for near in pin_layers(layer):
            top.shapes(layout.layer(DRAWN[near], NOFILL)).insert(clear)


def add_metal_fill(layout, top, path, die, keepouts, pins, layers):
    """Add OpenROAD's fill on layers to the scratch copy, leaving out each
    shape that enters a keep-out on Metal4 and below or a pin's clearance."""
    dbu = layout.dbu
    blocked = {}
    for name in KEEPOUT_LAYERS:
        blocked[name] = kdb.Region([dbox(box).to_itype(dbu) for box in keepouts])
    for layer, box in pins:
        clear = dbox(box).enlarged(PIN_CLEARANCE, PIN_CLEARANCE).to_itype(dbu)
        for near in pin_layers(layer):
            blocked.setdefault(near, kdb.Region()).insert(clear)
    shapes = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in DRAWN:
                sys.exit(f"fill: {path}:{number}: unparsed line: {line.rstrip()}")
            try:
                box = kdb.Box(*(int(word) for word in words[1:]))
            except ValueError:
                sys.exit(f"fill: {path}:{number}: unparsed line: {line.rstrip()}")
            shapes.setdefault(words[0], kdb.Region()).insert(box)
    for name, region in shapes.items():
        if name not in layers:
            continue
        kept = region.outside(blocked[name]) if name in blocked else region
        kept = kept.not_interacting(blocked[name]) if name in blocked else kept
        top.shapes(layout.layer(DRAWN[name], FILLER)).insert(kept)
        say(f"{name}: {kept.count()} of {region.count()} shapes of OpenROAD's fill kept")


def run_kit_filler(scratch_gds, filled_gds, log_path, skip):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("fill: PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
    filler = os.path.join(kit, "tech", "scripts", "filler.py")
    if not os.path.isfile(filler):
        sys.exit(f"fill: the kit's fill generator is missing: {filler}")
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", filler, "-rd", f"output_file={filled_gds}"]
    for option in skip:
        command += ["-rd", option]
    command.append(scratch_gds)
    say("running " + " ".join(command))
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    say(f"the kit's generator ended with status {status} in {time.time() - start:.0f} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    if status != 0 or not os.path.isfile(filled_gds):
        sys.exit("fill: the kit's generator failed:\n" + text[-3000:])
    steps = {"ActGatP": "no_activ", "Metal": "no_metal", "TopMetal": "no_topmetal"}
    for area, option in steps.items():
        if option not in skip and f"Start filling {area}" not in text:
            sys.exit(f"fill: the kit's generator did not report its {area} step")
    if "ERROR" in text or "Error" in text:
        sys.exit("fill: the kit's generator reported an error:\n" + text[-3000:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="lsc")
    parser.add_argument("--inset", type=float, default=FILL_INSET, help="um between the fill and the block's edge")
    parser.add_argument("--metal-fill", help="fill shapes of OpenROAD's density_fill (scripts/fill_metal.tcl)")
    parser.add_argument("--collect-only", action="store_true",
                        help="copy the fill of the generator's output in --work from an earlier run (to debug this script)")
    parser.add_argument("--kit-skip", action="append", default=[], help="no_activ, no_metal or no_topmetal")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    die, keepouts, pins = read_keepouts(args.keepouts)

    # Leave Metal1 to Metal5 to scripts/fill_metal.py when the kit skips them
    layers = [name for name in FILLED if not ("no_metal" in args.kit_skip and name in OWN_METALS)]

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")
    for name, number in DRAWN.items():
        index = layout.find_layer(number, FILLER)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            sys.exit(f"fill: {args.gds} already holds fill on {name}")

    scratch_gds = os.path.join(args.work, "scratch.gds")
    filled_gds = os.path.join(args.work, "scratch_filled.gds")
    if args.collect_only:
        say(f"taking the generator's output of an earlier run: {filled_gds}")
    else:
        scratch(layout, top, die, keepouts, pins, args.inset)
        if args.metal_fill:
            add_metal_fill(layout, top, args.metal_fill, die, keepouts, pins, layers)
        layout.write(scratch_gds)
        say(f"scratch copy with {len(keepouts)} keep-outs and {len(pins)} pin clearances: {scratch_gds}")
        if os.path.exists(filled_gds):
            os.remove(filled_gds)
        run_kit_filler(scratch_gds, filled_gds, os.path.join(args.work, "kit_filler.log"), args.kit_skip)
    del layout

    filled = kdb.Layout()
    filled.read(filled_gds)
    filled_top = filled.cell(args.top)
    if filled_top is None:
        sys.exit(f"fill: no cell {args.top} in the generator's output")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if abs(layout.dbu - filled.dbu) > 1e-12:
        sys.exit("fill: the generator changed the database unit")

    counts = {}
    for name in DRAWN:
        index = filled.find_layer(DRAWN[name], FILLER)
        count = 0
        if index is not None:
            iterator = filled_top.begin_shapes_rec(index)
            if name in layers:
                target = top.shapes(layout.layer(DRAWN[name], FILLER))
                while not iterator.at_end():
                    shape = iterator.shape()
                    target.insert(shape.polygon.transformed(iterator.trans()))
                    count += 1
                    iterator.next()
            else:
                while not iterator.at_end():
                    count += 1
                    iterator.next()
        counts[name] = count

    for name in layers:
        say(f"{name}: {counts[name]} fill shapes")
    say(f"TopMetal2: {counts['TopMetal2']} fill shapes from the generator, left out")
    empty = [name for name in layers if counts[name] == 0]
    if empty:
        sys.exit("fill: no fill on " + ", ".join(empty))

    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
