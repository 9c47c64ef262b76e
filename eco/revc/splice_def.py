#!/usr/bin/env python3
"""Put the routed changed nets into the patched DEF"""

# Usage: splice_def.py PATCHED.def ROUTED.def CHANGED.txt OUT.def
# Every net of PATCHED keeps its own entry, wiring included, except the
# changed nets, which take their entries from ROUTED.

import re
import sys


def net_entries(path):
    """Return the text before NETS, the entries of NETS by name, and the rest."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"splice_def: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=\s*- )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start.start()], start.group(0), entries, order, text[end.start():]


def main():
    patched, routed, changed_path, target = sys.argv[1:5]
    head, header, entries, order, tail = net_entries(patched)
    _, _, routed_entries, _, _ = net_entries(routed)
    changed = open(changed_path).read().split()

    missing = [name for name in changed if name not in routed_entries]
    if missing:
        sys.exit(f"splice_def: {len(missing)} changed nets are not in {routed}, such as {missing[0]}")
    for name in changed:
        if name not in entries:
            sys.exit(f"splice_def: changed net {name} is not in {patched}")
        if "+ ROUTED" not in routed_entries[name] and routed_entries[name].count("(") > 2:
            sys.exit(f"splice_def: changed net {name} has no wiring in {routed}")
        entries[name] = routed_entries[name]

    with open(target, "w") as file:
        file.write(head + header + "".join(entries[name] for name in order) + tail)
    print(f"splice_def: {len(changed)} of {len(order)} nets taken from {routed}")


if __name__ == "__main__":
    main()
