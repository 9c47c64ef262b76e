#!/usr/bin/env python3
# Metal fill of the block

import argparse
import sys
import time

import klayout.db as kdb

GDS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METALS = list(GDS)
DRAWN_TYPES = (0, 2)
FILLER = 22

# Shapes from the layout rules, section Metal(n):filler: 1 um (MFil.a1) to
# 5 um (MFil.a2) wide, largest first, each size in what the last one left
SIZES = [(5.0, 5.0), (5.0, 2.5), (2.5, 5.0), (2.5, 2.5), (5.0, 1.0), (1.0, 5.0), (2.5, 1.0), (1.0, 2.5),
         (1.0, 1.0)]

# Metal1 fills the rows outside the logic cells alone: between the rails of
# filler cells, 3.34 um less MFil.c on both sides leaves 2.50 um, and the
# shapes stay 20 nm under it so that the snap to the 5 nm grid never eats into
# a space. Where the filler cells were cleared for Activ fill, larger shapes fit.
METAL1_SIZES = [(5.0, 5.0), (5.0, 2.48), (2.5, 2.48), (1.0, 2.48)]
FILLER_CELLS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")

# Space of fill to other fill (MFil.b) and to signal and supply metal, by
# layer. Fill keeps PROTECT_SAME from the clock nets and the near-critical
# nets on their own layer, and PROTECT_NEXT from them on the layers above and
# below, so that those nets see almost none of the fill's capacitance.
FILL_SPACE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 2.40}
SIGNAL_SPACE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42}
PROTECT_SAME = {"clock": 3.0, "setup": 2.5}
PROTECT_NEXT = {"clock": 1.5, "setup": 1.5}

GRID = 0.005
SNAP_MARGIN = 0.005

ROUNDS = 3

# Keep-outs hold the SRAMs and their pin access up to Metal4
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
PIN_CLEARANCE = 2.0
PIN_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_PIN_LAYER = "TopMetal1"

WINDOW = 800.0
WINDOW_STEP = 400.0


def say(text):
    print(f"fill_metal: {text}", flush=True)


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
                sys.exit(f"fill_metal: {path}:{number}: unparsed line: {line.rstrip()}")
    if die is None or not keepouts or not pins:
        sys.exit(f"fill_metal: {path}: needs a die, keep-outs and pins")
    return die, keepouts, pins


def read_nets(path):
    """Protected wire segments: {class: {layer: Region}}."""
    nets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 6 or words[0] not in PROTECT_SAME:
                sys.exit(f"fill_metal: {path}:{number}: unparsed line: {line.rstrip()}")
            try:
                box = kdb.Box(*(int(word) for word in words[2:]))
            except ValueError:
                sys.exit(f"fill_metal: {path}:{number}: unparsed line: {line.rstrip()}")
            nets.setdefault(words[0], {}).setdefault(words[1], kdb.Region()).insert(box)
    for name in PROTECT_SAME:
        if name not in nets:
            sys.exit(f"fill_metal: {path}: no {name} nets")
    return nets


def um(layout, value):
    return int(round(value / layout.dbu))


def pin_layers(layer):
    if layer == SUPPLY_PIN_LAYER:
        return [layer]
    index = PIN_METALS.index(layer)
    return PIN_METALS[max(0, index - 1):index + 2]


def drawn(layout, top, number):
    region = kdb.Region()
    for datatype in DRAWN_TYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(kdb.Region(top.begin_shapes_rec(index)))
    return region.merged()


def instance_boxes(layout, top, names):
    region = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(names):
            region.insert(instance.bbox())
    return region.merged()


def keep_apart(boxes, space):
    """Boxes kept in order, leaving out each that comes closer than space to
    one kept before it."""
    bucket = 10000
    kept = []
    grid = {}
    for box in boxes:
        columns = range((box.left - space) // bucket, (box.right + space) // bucket + 1)
        rows = range((box.bottom - space) // bucket, (box.top + space) // bucket + 1)
        clash = False
        for column in columns:
            for row in rows:
                for other in grid.get((column, row), ()):
                    dx = max(0, other.left - box.right, box.left - other.right)
                    dy = max(0, other.bottom - box.top, box.bottom - other.top)
                    if dx * dx + dy * dy < space * space:
                        clash = True
                        break
                if clash:
                    break
            if clash:
                break
        if clash:
            continue
        kept.append(box)
        for column in range(box.left // bucket, box.right // bucket + 1):
            for row in range(box.bottom // bucket, box.top // bucket + 1):
                grid.setdefault((column, row), []).append(box)
    return kept


def place(layout, region, width, height, space):
    """Boxes of width x height, space apart, on the 5 nm grid inside region.

    Each round fills what the last left. KLayout's fill picks an origin for
    each part of a polygon, which can leave boxes of neighbouring parts too
    close, so the boxes are snapped to the grid and thinned to the space
    before the next round."""
    shape = layout.create_cell("FILL_SHAPE")
    scratch_layer = layout.layer(1000, 0)
    box = kdb.Box(0, 0, um(layout, width), um(layout, height))
    shape.shapes(scratch_layer).insert(box)
    step_x = kdb.Vector(um(layout, width + space), 0)
    step_y = kdb.Vector(0, um(layout, height + space))
    grid = um(layout, GRID)
    gap = um(layout, space) - grid
    boxes = []
    dropped = 0
    room = region
    for _ in range(ROUNDS):
        cell = layout.create_cell("FILL_SCRATCH")
        cell.fill_region(room, shape.cell_index(), box, step_x, step_y, None, None, kdb.Vector(), None, kdb.Box())
        found = []
        iterator = cell.begin_shapes_rec(scratch_layer)
        while not iterator.at_end():
            placed = iterator.shape().box.transformed(iterator.trans())
            dx = round(placed.left / grid) * grid - placed.left
            dy = round(placed.bottom / grid) * grid - placed.bottom
            found.append(placed.moved(dx, dy))
            iterator.next()
        layout.delete_cell(cell.cell_index())
        if not found:
            break
        kept = keep_apart(found, gap)
        dropped += len(found) - len(kept)
        boxes += kept
        room = room - kdb.Region(kept).sized(um(layout, space))
    layout.delete_cell(shape.cell_index())
    layout.delete_layer(scratch_layer)
    return boxes, dropped


def check_fill(layout, name, fill, metal):
    """Spaces and widths of the fill, by the rules it was drawn to."""
    euclidian = kdb.Metrics.Euclidian
    faults = {
        "fill to fill": fill.space_check(um(layout, FILL_SPACE[name]), False, euclidian).count(),
        "fill to metal": fill.separation_check(metal, um(layout, 0.42), False, euclidian).count(),
        "width under 1 um": fill.width_check(um(layout, 1.0), False, euclidian).count(),
        "wider than 5 um": fill.with_bbox_max(um(layout, 5.0) + 1, None).count(),
        "off the grid": fill.grid_check(um(layout, GRID), um(layout, GRID)).count(),
    }
    bad = {kind: count for kind, count in faults.items() if count}
    if bad:
        sys.exit(f"fill_metal: {name} fill breaks its rules: " + ", ".join(f"{count} {kind}" for kind, count in bad.items()))


def windows(die):
    """Density windows as the kit's deck steps them, edges included."""
    x1, y1, x2, y2 = die

    def starts(low, high):
        values = []
        position = low
        while position + WINDOW <= high + 1e-6:
            values.append(position)
            position += WINDOW_STEP
        if not values or values[-1] + WINDOW < high - 1e-6:
            values.append(max(low, high - WINDOW))
        return values

    return [(x, y, min(x + WINDOW, x2), min(y + WINDOW, y2)) for x in starts(x1, x2) for y in starts(y1, y2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the block's GDS with its Activ, GatPoly and TopMetal1 fill")
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--nets", required=True, help="protected wires (scripts/fill_nets.tcl)")
    parser.add_argument("--inset", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="per-layer figures, tab separated")
    parser.add_argument("--top", default="lsc")
    args = parser.parse_args()

    start = time.time()
    die, keepouts, pins = read_keepouts(args.keepouts)
    nets = read_nets(args.nets)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_metal: no cell {args.top} in {args.gds}")
    if abs(layout.dbu - 0.001) > 1e-12:
        sys.exit(f"fill_metal: database unit {layout.dbu} um, expected 0.001")
    for name, number in GDS.items():
        index = layout.find_layer(number, FILLER)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            sys.exit(f"fill_metal: {args.gds} already holds {name} fill")

    # Build the common keep-outs
    die_box = kdb.DBox(*die).to_itype(layout.dbu)
    inside = kdb.Region(die_box).sized(-um(layout, args.inset))
    keepout = kdb.Region([kdb.DBox(*box).to_itype(layout.dbu) for box in keepouts]).merged()
    macros = instance_boxes(layout, top, ("RM_IHPSG13",))
    logic = instance_boxes(layout, top, ("sg13g2_",)) - instance_boxes(layout, top, FILLER_CELLS)
    say(f"{len(keepouts)} keep-outs, {macros.count()} macro outlines, "
        f"{logic.area() * 1e-12:.3f} mm2 of logic cells")
    clearance = {}
    for layer, box in pins:
        for near in pin_layers(layer):
            clearance.setdefault(near, kdb.Region()).insert(
                kdb.DBox(*box).enlarged(PIN_CLEARANCE, PIN_CLEARANCE).to_itype(layout.dbu))

    die_area = die_box.area()
    rows = []
    for index, name in enumerate(METALS):
        layer_start = time.time()
        metal = drawn(layout, top, GDS[name])
        allowed = inside.dup()
        if name in KEEPOUT_LAYERS:
            allowed -= keepout
            allowed -= macros
        if name in clearance:
            allowed -= clearance[name]
        allowed -= metal.sized(um(layout, SIGNAL_SPACE[name] + SNAP_MARGIN))
        for kind, distance in PROTECT_SAME.items():
            if name in nets[kind]:
                allowed -= nets[kind][name].sized(um(layout, distance + SNAP_MARGIN))
        for kind, distance in PROTECT_NEXT.items():
            for near in METALS[max(0, index - 1):index + 2]:
                if near != name and near in nets[kind]:
                    allowed -= nets[kind][near].sized(um(layout, distance + SNAP_MARGIN))
        if name == "Metal1":
            allowed -= logic
        allowed.merge()

        # Fill, largest shapes first
        space = FILL_SPACE[name] + SNAP_MARGIN
        placed = kdb.Region()
        target = top.shapes(layout.layer(GDS[name], FILLER))
        counts = []
        dropped = 0
        for width, height in (METAL1_SIZES if name == "Metal1" else SIZES):
            room = allowed - placed.sized(um(layout, space))
            boxes, thinned = place(layout, room, width, height, space)
            dropped += thinned
            for box in boxes:
                target.insert(box)
            placed.insert(boxes)
            counts.append(len(boxes))
        check_fill(layout, name, placed, metal)
        placed.merge()
        fill_area = placed.area()

        # Report density, global and by window
        total = metal.merged() + placed
        total.merge()
        drawn_share = 100.0 * metal.area() / die_area
        global_share = 100.0 * total.area() / die_area
        shares = []
        for window in windows(die):
            box = kdb.DBox(*window).to_itype(layout.dbu)
            shares.append(100.0 * (total & kdb.Region(box)).area() / box.area())
        rows.append((name, sum(counts), fill_area * 1e-12, drawn_share, global_share, min(shares), max(shares)))
        say(f"{name}: {sum(counts)} shapes ({', '.join(str(count) for count in counts)}), "
            f"{fill_area * 1e-12:.3f} mm2 of fill, {dropped} shapes left out for space; drawn {drawn_share:.2f}%, with fill {global_share:.2f}%, "
            f"windows {min(shares):.2f} to {max(shares):.2f}% ({time.time() - layer_start:.0f} s)")
        if sum(counts) == 0:
            sys.exit(f"fill_metal: no {name} fill")

    if args.table:
        with open(args.table, "w") as out:
            out.write("layer\tshapes\tfill_mm2\tdrawn_pct\ttotal_pct\twindow_min_pct\twindow_max_pct\n")
            for row in rows:
                out.write("%s\t%d\t%.4f\t%.2f\t%.2f\t%.2f\t%.2f\n" % row)
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    say(f"wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
