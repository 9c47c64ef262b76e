#!/usr/bin/env python3
"""Endpoint slack of a revision against its base, away from the change"""

# Usage: compare_slack.py BASE.tsv REVISION.tsv [--limit NS]
# Rows of scripts/endpoint_slack.tcl: endpoint, slack, 1 if in the fan-out
# of a changed net. Endpoints away from the change must keep their slack
# within the limit.

import argparse
import sys


def read(path):
    rows = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"compare_slack: {path}: cannot read {line.strip()}")
        rows[fields[0]] = (float(fields[1]), fields[2] == "1")
    if not rows:
        sys.exit(f"compare_slack: {path} holds no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--limit", type=float, default=0.005)
    args = parser.parse_args()
    base = read(args.base)
    revision = read(args.revision)

    away = [name for name in revision if not revision[name][1] and name in base]
    near = [name for name in revision if revision[name][1]]
    changes = sorted(((revision[name][0] - base[name][0], name) for name in away), key=lambda item: abs(item[0]))
    worst_away = min(revision[name][0] for name in away)
    worst_base = min(base[name][0] for name in away)
    largest, name = changes[-1]
    print(f"compare_slack: {len(away)} endpoints away from the change, worst {worst_away:+.4f} ns "
          f"(base {worst_base:+.4f} ns), largest change {largest:+.4f} ns at {name}")
    if near:
        worst_near = min(revision[name][0] for name in near)
        print(f"compare_slack: {len(near)} endpoints in the fan-out of the change, worst {worst_near:+.4f} ns")
    if abs(largest) > args.limit:
        print(f"compare_slack: FAIL an endpoint away from the change moved by {largest:+.4f} ns, over {args.limit} ns")
        sys.exit(1)
    print("compare_slack: PASS")


if __name__ == "__main__":
    main()
