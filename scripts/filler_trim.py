# Filler stretches to clear for Activ fill
#
# Reads the stretches that trim_fillers (scripts/filler_trim.tcl) writes: the
# runs of a row that hold filler cells alone. Prints their length histogram and
# areas, and writes the boxes whose filler cells trim_fillers removes.
#
# A stretch is cleared only where the kit's Activ fill can land in it. The fill
# squares are 3.4 um with a 5 um footprint across and 3.4 um up (the kit's
# sg13g2_filler_ActGatP.lym), and keep 1.1 um from Cont and GatPoly (AFil.c),
# 1.0 um from NWell (AFil.d) and, with the GatPoly fill, 1.1 um from NWell and
# pSD (GFil.d, GFil.e). The cells beside a cleared area keep their
# rail ties and their NWell, which reaches 0.39 um past the row and 0.24 um past
# the cell, so fill stays about MARGIN um inside the cleared area. One row
# (3.78 um) is too low for a square after that margin: only stacks of rows
# take fill, and a stretch that is not part of such a stack keeps its fillers.
#
# Usage: filler_trim.py --stretches STRETCHES.txt [--min-length UM]
#                       [--remove REMOVE.txt] [--compare 10,20,50]

import argparse
import sys

import klayout.db as kdb

# Kit fill pattern
SQUARE = 3.4
FOOTPRINT_WIDTH = 5.0
FOOTPRINT_LEFT = -0.8
PITCH = 5.0
COLUMN_SHIFT = 2.5

# Clearance inside a cleared area: NWell of the next row 0.39 um out, plus 1.1
MARGIN = 1.5

# Fill inset from the block's edge, as in mk/fill.mk
INSET = 3.0

# Shortest stretch cleared: the estimated net gain of Activ peaks here (+1.80
# points of the die, against +1.31 at 20 um and +1.13 at 200 um), and it
# removes the fewest cells of the lengths that gain most
MIN_LENGTH = 75.0

# Activ share of a filler-only area, an upper bound: the rail ties' outlines
# give 2.36 um of every 7.56 um; the first trial lost 21% of the cleared area
FILLER_ACTIV = 2.36 / 7.56
FILL_ACTIV = SQUARE * SQUARE / (PITCH * PITCH)

BINS = [0, 5, 10, 20, 50, 100, 200, 500, 1000, 1e9]
DBU = 0.001


def say(text):
    print(f"filler_trim: {text}", flush=True)


def box(left, bottom, right, top):
    return kdb.Box(round(left / DBU), round(bottom / DBU), round(right / DBU), round(top / DBU))


def read_stretches(path):
    die, keepouts, stretches = None, [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] == "die":
                    die = [float(word) for word in words[1:5]]
                elif words[0] == "keepout":
                    keepouts.append([float(word) for word in words[1:5]])
                elif words[0] == "stretch":
                    left, right, bottom, top = (float(word) for word in words[2:6])
                    stretches.append({"row": words[1], "left": left, "right": right, "bottom": bottom,
                                      "top": top, "fillers": int(words[6]), "whole": words[7] == "1"})
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"filler_trim: {path}:{number}: unparsed line: {line.rstrip()}")
    if die is None or not stretches:
        sys.exit(f"filler_trim: {path}: needs a die and stretches")
    return die, keepouts, stretches


def area(stretch):
    return (stretch["right"] - stretch["left"]) * (stretch["top"] - stretch["bottom"])


def report_measure(die, stretches):
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    total = sum(area(stretch) for stretch in stretches)
    say(f"die {die_area:.0f} um2; {len(stretches)} stretches of filler cells alone, {total:.0f} um2 "
        f"({100 * total / die_area:.1f}% of the die)")
    say("length histogram (um): count, area um2, share of filler-only area")
    for low, high in zip(BINS[:-1], BINS[1:]):
        chosen = [s for s in stretches if low <= s["right"] - s["left"] < high]
        part = sum(area(s) for s in chosen)
        label = f"{low:g}-{high:g}" if high < 1e9 else f">={low:g}"
        say(f"  {label:>10}: {len(chosen):6d}  {part:10.0f}  {100 * part / total:5.1f}%")
    for limit in (20, 50):
        chosen = [s for s in stretches if s["right"] - s["left"] >= limit]
        part = sum(area(s) for s in chosen)
        say(f"stretches >= {limit} um: {len(chosen)}, {part:.0f} um2 ({100 * part / die_area:.1f}% of the die), "
            f"{sum(s['fillers'] for s in chosen)} filler cells")
    whole = [s for s in stretches if s["whole"]]
    part = sum(area(s) for s in whole)
    say(f"whole row segments with no logic cell: {len(whole)}, {part:.0f} um2 "
        f"({100 * part / die_area:.1f}% of the die), {sum(s['fillers'] for s in whole)} filler cells")
    return die_area


def fill_sites(region, extent):
    """Footprints of the kit's fill pattern that lie wholly inside region."""
    sites = kdb.Region()
    sites.merged_semantics = False
    column = 0
    x = extent.left
    while x < extent.right:
        shift = (column % 2) * COLUMN_SHIFT
        y = extent.bottom + shift
        while y < extent.top:
            sites.insert(box(x + FOOTPRINT_LEFT, y, x + FOOTPRINT_LEFT + FOOTPRINT_WIDTH, y + SQUARE))
            y += PITCH
        x += PITCH
        column += 1
    return sites.inside(region)


def select(die, keepouts, stretches, min_length):
    """Cleared boxes for the stretches of at least min_length um, and the estimate."""
    allowed = kdb.Region(box(*die)).sized(-round(INSET / DBU))
    allowed -= kdb.Region([box(*keepout) for keepout in keepouts])
    chosen = [s for s in stretches if s["right"] - s["left"] >= min_length]
    rows = kdb.Region([box(s["left"], s["bottom"], s["right"], s["top"]) for s in chosen])
    rows.merge()
    # Keep the area where a fill square fits
    inner = (rows & allowed).sized(-round(MARGIN / DBU), -round(MARGIN / DBU), 2)
    half = round(SQUARE / 2 / DBU)
    useful = inner.sized(-half, -half, 2).sized(half, half, 2)
    cleared = useful.sized(round(MARGIN / DBU), round(MARGIN / DBU), 2) & rows
    # Estimate the fill and the filler Activ lost
    extent = kdb.DBox(die[0] + INSET, die[1] + INSET, die[2] - INSET, die[3] - INSET)
    sites = fill_sites(inner, extent) if not useful.is_empty() else kdb.Region()
    boxes = []
    for s in chosen:
        piece = cleared & kdb.Region(box(s["left"], s["bottom"], s["right"], s["top"]))
        if piece.is_empty():
            continue
        extent_box = piece.bbox()
        boxes.append((extent_box.left * DBU, s["bottom"], extent_box.right * DBU, s["top"]))
    cleared_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    fill_area = sites.count() * SQUARE * SQUARE
    return boxes, cleared_area, fill_area, len(chosen), rows.area() * DBU * DBU


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stretches", required=True)
    parser.add_argument("--min-length", type=float, default=MIN_LENGTH, help="shortest stretch cleared, um")
    parser.add_argument("--remove", help="boxes for trim_fillers (scripts/filler_trim.tcl)")
    parser.add_argument("--compare", help="minimum lengths to estimate side by side, e.g. 5,10,20,50")
    args = parser.parse_args()

    # Measure the stretches
    die, keepouts, stretches = read_stretches(args.stretches)
    die_area = report_measure(die, stretches)
    say(f"{len(keepouts)} keep-outs, where fill.py blocks Activ and GatPoly fill")

    # Compare minimum lengths
    lengths = [float(word) for word in args.compare.split(",")] if args.compare else []
    for length in lengths + [args.min_length]:
        boxes, cleared, fill, count, candidate = select(die, keepouts, stretches, length)
        lost = cleared * FILLER_ACTIV
        say(f"minimum {length:g} um: {count} stretches ({candidate:.0f} um2); cleared {len(boxes)} pieces, "
            f"{cleared:.0f} um2; estimated Activ fill {fill:.0f} um2, filler Activ lost {lost:.0f} um2, "
            f"net {100 * (fill - lost) / die_area:+.2f}% of the die")

    # Write the cleared boxes
    if args.remove:
        with open(args.remove, "w") as stream:
            for b in boxes:
                stream.write("remove {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*b))
        say(f"wrote {len(boxes)} boxes for a minimum of {args.min_length:g} um to {args.remove}")


if __name__ == "__main__":
    main()
