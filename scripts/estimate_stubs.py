#!/usr/bin/env python3
"""Wire capacitance of two-pin nets: global-route estimate against extraction.

Reads the pin places of scripts/estimate_stubs.tcl and two net tables of
scripts/compare_parasitics.tcl (one from estimate_parasitics -global_routing
on the globally routed database, one from sign-off's SPEF of the routed
block), and sets each net's wire capacitance in both beside two lengths:

* pin to pin: the Manhattan distance between the two pins;
* through the gcell centres: from each pin to the centre of its gcell, plus
  the distance between the two centres.

The gcell centres come from the gcell grid stored in the database. Prints the means by class (both pins in one gcell or not), each
table's fitted capacitance per micron on each length, and the correlations.
Writes the joined table to OUTPUT. Fails when an input is missing or holds
no net, or when fewer than half of the pin table's nets are in both tables.

Usage: estimate_stubs.py PINS ESTIMATE_NETS SPEF_NETS OUTPUT [--short FF]
"""
import argparse
import csv
import statistics
import sys


def read_table(path, key="net"):
    with open(path) as handle:
        rows = {row[key]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"estimate_stubs: {path} holds no net")
    return rows


def fit(rows, capacitance, length):
    """Capacitance per micron through the origin, and the mean residual."""
    denominator = sum(length(row) ** 2 for row in rows)
    slope = sum(capacitance(row) * length(row) for row in rows) / denominator
    residual = statistics.mean(abs(capacitance(row) - slope * length(row)) for row in rows)
    return slope, residual


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("pins")
    parser.add_argument("estimate")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--short", type=float, default=2.0, help="extracted wire capacitance of a short net, fF")
    args = parser.parse_args()

    pins = read_table(args.pins)
    estimate = read_table(args.estimate)
    extracted = read_table(args.spef)

    rows = []
    for name, pin in pins.items():
        if name not in estimate or name not in extracted:
            continue
        x1, y1, x2, y2 = (float(pin[key]) for key in ("x1", "y1", "x2", "y2"))
        cx1, cy1, cx2, cy2 = (float(pin[key]) for key in ("cx1", "cy1", "cx2", "cy2"))
        stubs = abs(x1 - cx1) + abs(y1 - cy1) + abs(x2 - cx2) + abs(y2 - cy2)
        between = abs(cx1 - cx2) + abs(cy1 - cy2)
        rows.append({
            "net": name,
            "pin_to_pin": abs(x1 - x2) + abs(y1 - y2),
            "stubs": stubs,
            "between_centres": between,
            "through_centres": stubs + between,
            "one_gcell": between == 0,
            "estimate": float(estimate[name]["wire"]),
            "extracted": float(extracted[name]["wire"]),
        })
    if len(rows) * 2 < len(pins):
        sys.exit(f"estimate_stubs: only {len(rows)} of {len(pins)} nets are in both net tables")

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["net", "pin_to_pin_um", "stubs_um", "between_centres_um", "estimate_fF", "extracted_fF"])
        for row in rows:
            writer.writerow([row["net"], f"{row['pin_to_pin']:.3f}", f"{row['stubs']:.3f}",
                             f"{row['between_centres']:.3f}", f"{row['estimate']:.3f}", f"{row['extracted']:.3f}"])

    short = [row for row in rows if row["extracted"] < args.short]
    print(f"estimate_stubs: {len(rows)} two-pin nets in both tables, {len(short)} with under "
          f"{args.short:g} fF of extracted wire")
    classes = [
        ("short, both pins in one gcell", [row for row in short if row["one_gcell"]]),
        ("short, pins in two gcells", [row for row in short if not row["one_gcell"]]),
        ("short, all", short),
        ("all two-pin nets", rows),
    ]
    for label, selection in classes:
        if len(selection) < 2:
            print(f"{label}: {len(selection)} nets, too few to fit")
            continue
        mean = lambda key: statistics.mean(row[key] for row in selection)
        print(f"{label}: {len(selection)} nets")
        print(f"  mean wire capacitance: estimate {mean('estimate'):.3f} fF, extracted {mean('extracted'):.3f} fF")
        print(f"  mean length: pin to pin {mean('pin_to_pin'):.2f} um, pins to gcell centres "
              f"{mean('stubs'):.2f} um, between centres {mean('between_centres'):.2f} um")
        for table in ("estimate", "extracted"):
            capacitance = lambda row, table=table: row[table]
            for length_name in ("pin_to_pin", "through_centres"):
                length = lambda row, length_name=length_name: row[length_name]
                if not any(length(row) for row in selection):
                    continue
                slope, residual = fit(selection, capacitance, length)
                correlation = statistics.correlation([capacitance(row) for row in selection],
                                                     [length(row) for row in selection])
                print(f"  {table} on {length_name.replace('_', ' ')}: {slope:.4f} fF/um, "
                      f"mean residual {residual:.3f} fF, correlation {correlation:.3f}")


if __name__ == "__main__":
    main()
