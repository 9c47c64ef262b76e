#!/usr/bin/env python3
# Room left for Activ fill

import argparse
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, NWELL, NBULAY = (1, 0), (5, 0), (6, 0), (31, 0), (32, 0)
FILLER = 22

# Spaces of Activ fill from the layout rules, section Activ:filler: 1.10 um to
# Cont and GatPoly (AFil.c), 1.00 um to NWell and nBuLay (AFil.d), 0.42 um to
# Activ (AFil.c1); and 1 um as the smallest fill shape that is counted
SPACE_GATE = 1.10
SPACE_WELL = 1.00
SPACE_ACTIV = 0.42
SMALLEST = 1.0


def say(text):
    print(f"fill_room: {text}", flush=True)


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index)).merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the filled GDS")
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--inset", type=float, required=True)
    parser.add_argument("--top", default="lsc")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_room: no cell {args.top}")
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    die, keepouts = None, []
    with open(args.keepouts) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "die":
                die = [float(word) for word in words[1:]]
            elif words and words[0] == "keepout":
                keepouts.append(kdb.DBox(*(float(word) for word in words[1:])).to_itype(dbu))
    if die is None or not keepouts:
        sys.exit(f"fill_room: {args.keepouts} needs a die and keep-outs")
    die_box = kdb.DBox(*die).to_itype(dbu)
    die_area = die_box.area()

    # Gather drawn and filled Activ
    activ = region(layout, top, ACTIV)
    activ_fill = kdb.Region(top.begin_shapes_rec(layout.find_layer(ACTIV[0], FILLER))).merged() \
        if layout.find_layer(ACTIV[0], FILLER) is not None else kdb.Region()
    say(f"Activ drawn {100.0 * activ.area() / die_area:.2f}%, fill {100.0 * activ_fill.area() / die_area:.2f}%, "
        f"together {100.0 * (activ + activ_fill).merged().area() / die_area:.2f}% of the die")

    # Measure the free room by the fill rules
    macros = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
    rows = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_"):
            rows.insert(instance.bbox())
    rows.merge()
    free = kdb.Region(die_box).sized(-um(args.inset))
    free -= kdb.Region(keepouts)
    free -= macros
    free -= (region(layout, top, GATPOLY) + region(layout, top, CONT)).sized(um(SPACE_GATE))
    free -= (region(layout, top, NWELL) + region(layout, top, NBULAY)).sized(um(SPACE_WELL))
    free -= activ.sized(um(SPACE_ACTIV))
    half = um(SMALLEST / 2) - 1
    free = free.sized(-half).sized(half) & free
    in_rows = free & rows
    say(f"room for Activ fill: {free.area() * dbu * dbu * 1e-6:.4f} mm2 "
        f"({100.0 * free.area() / die_area:.2f}% of the die), of which {in_rows.area() * dbu * dbu * 1e-6:.4f} mm2 "
        f"in the standard-cell rows")
    with_room = (activ + activ_fill + free).merged().area()
    say(f"Activ with every free spot filled: at most {100.0 * with_room / die_area:.2f}% of the die")
    row_activ = (activ + activ_fill).merged() & rows
    say(f"standard-cell rows: {rows.area() * dbu * dbu * 1e-6:.4f} mm2, Activ {100.0 * row_activ.area() / rows.area():.2f}%")
    macro_activ = (activ & macros)
    say(f"SRAMs: {macros.area() * dbu * dbu * 1e-6:.4f} mm2, Activ {100.0 * macro_activ.area() / macros.area():.2f}%")


if __name__ == "__main__":
    main()
