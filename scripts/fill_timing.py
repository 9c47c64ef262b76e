#!/usr/bin/env python3
# Bound of the fill's effect on setup and hold, from scripts/fill_timing.tcl
#
# Reads the TSV of each corner and mode, and writes for each of them, each
# check and each path group: the worst slack without and with the fill, and
# the largest loss of slack that the fill gives any endpoint among the worst
# paths. The setup bound is the largest setup loss at any corner; the hold
# bound is the largest hold loss at the fast corner, where hold binds (the
# slow corner's hold losses are printed, and covered by the rule below).
#
# Usage: fill_timing.py --out SUMMARY.tsv FILE.tsv... [--setup-margin NS --hold-margin NS]
# With the margins, the script fails if a bound exceeds the closure's fill
# margin that is meant to cover it, and in any case if any listed endpoint
# has a negative slack with the fill.

import argparse
import csv
import sys

EXPECTED = {("slow", "func"), ("slow", "shift"), ("fast", "func"), ("fast", "shift")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--setup-margin", type=float)
    parser.add_argument("--hold-margin", type=float)
    args = parser.parse_args()

    rows = []
    seen = set()
    for path in args.tsv:
        with open(path) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            count = 0
            for row in reader:
                try:
                    row["slack_nofill"] = float(row["slack_nofill"])
                    row["slack_fill"] = float(row["slack_fill"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"fill_timing: {path}: unparsed row {row}")
                rows.append(row)
                seen.add((row["corner"], row["mode"]))
                count += 1
            if count == 0:
                sys.exit(f"fill_timing: {path} holds no paths")
    missing = EXPECTED - seen
    if missing:
        sys.exit("fill_timing: no paths for " + ", ".join(f"{c} {m}" for c, m in sorted(missing)))

    groups = {}
    for row in rows:
        key = (row["corner"], row["mode"], row["check"], row["group"])
        groups.setdefault(key, []).append(row)
    for check in ("setup", "hold"):
        if not any(key[2] == check for key in groups):
            sys.exit(f"fill_timing: no {check} paths")

    bound = {"setup": 0.0, "hold": 0.0}
    worst_row = {}
    status = 0
    lines = ["corner\tmode\tcheck\tgroup\tendpoints\tworst_nofill_ns\tworst_fill_ns\tlargest_loss_ns\tat"]
    for key in sorted(groups):
        members = groups[key]
        worst_nofill = min(r["slack_nofill"] for r in members)
        worst_fill = min(r["slack_fill"] for r in members)
        loss_row = max(members, key=lambda r: r["slack_nofill"] - r["slack_fill"])
        loss = max(0.0, loss_row["slack_nofill"] - loss_row["slack_fill"])
        lines.append("\t".join([*key, str(len(members)), f"{worst_nofill:.4f}", f"{worst_fill:.4f}",
                                f"{loss:.4f}", loss_row["endpoint"]]))
        corner, check = key[0], key[2]
        if (check == "setup" or corner == "fast") and loss >= bound[check]:
            bound[check] = loss
            worst_row[check] = (key, loss_row["endpoint"])
        if worst_fill < 0:
            negative = min(members, key=lambda r: r["slack_fill"])
            lines.append(f"FAIL {' '.join(key)}: slack with the fill {worst_fill:.4f} ns at {negative['endpoint']}")
            status = 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    for check, margin in (("setup", args.setup_margin), ("hold", args.hold_margin)):
        where = worst_row.get(check)
        place = f" ({' '.join(where[0])}, {where[1]})" if where else ""
        print(f"fill_timing: {check} bound {bound[check]:.4f} ns{place}")
        if margin is not None and bound[check] > margin:
            print(f"fill_timing: FAIL {check} bound {bound[check]:.4f} ns exceeds the closure's fill margin {margin:.4f} ns")
            status = 1
    if status == 0:
        print("fill_timing: pass")
    sys.exit(status)


if __name__ == "__main__":
    main()
