#!/usr/bin/env python3
# ECO share of the base's cells

import argparse
import json
import sys

LIMIT_PERCENT = 3.0


def say(text):
    print(f"check_eco_share: {text}", flush=True)


def figure(report, check, name):
    """A figure of one check in a sign-off report, or None."""
    entry = report.get("checks", {}).get(check, {}).get("figures", {}).get(name)
    return entry.get("value") if isinstance(entry, dict) else None


def main():
    parser = argparse.ArgumentParser(description="Share of the base's cells that an ECO added or moved, from sign-off's report.json")
    parser.add_argument("report", help="report.json of a sign-off run that ran the checks frozen and placement")
    args = parser.parse_args()

    say(f"reading {args.report}")
    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        say(f"FAIL, cannot read the report: {error}")
        return 1

    # Take the counts from the frozen check and the placed cells from placement
    counts = {name: figure(report, "frozen", name) for name in ("cells_added", "cells_moved", "cells_removed", "cells_resized")}
    counts["placed_cells"] = figure(report, "placement", "placed_cells")
    missing = [name for name, value in counts.items() if value is None]
    if missing:
        say(f"FAIL, the report has no figure {', '.join(missing)}; run sign-off with frozen and placement")
        return 1
    for name, value in counts.items():
        say(f"{name} = {value:g}")

    # The base had the cells placed now, less those added, plus those removed
    base = counts["placed_cells"] - counts["cells_added"] + counts["cells_removed"]
    if base <= 0:
        say(f"FAIL, the base would have {base:g} cells")
        return 1
    share = 100.0 * (counts["cells_added"] + counts["cells_moved"]) / base
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    say(f"{verdict}, {counts['cells_added']:g} added and {counts['cells_moved']:g} moved of {base:g} base cells "
        f"is {share:.2f}% (at most {LIMIT_PERCENT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
