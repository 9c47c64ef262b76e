#!/usr/bin/env python3
"""Map revision C's delta cells and registers onto free spares by wire length"""

# Usage: assign_spares.py PROBLEM.tsv ASSIGNMENT.tsv
#
# PROBLEM rows (tab-separated), written by eco/revc/metal_eco.tcl:
#   item  NAME  KIND  PINS    a delta cell or register to place; KIND is the
#                             cell type, or the flop type and its clock; PINS
#                             are the pins that the ECO connects
#   spare NAME  KIND  X  Y  BLOCKED
#                             a free spare cell, its place in um, and its
#                             pins that the base's Metal2 blocks
#                             (eco/revc/pin_access.py)
#   net   NAME  ITEMS  FIXED  the items on a delta net (comma-separated) and
#                             the places of its base pins (x:y, comma-separated)
# ASSIGNMENT rows: item, spare, x, y.
#
# Each item first takes the nearest free spare of its kind to the base pins
# of its nets; then items move to other spares of their kind, or swap with
# items of their kind, while the summed half-perimeter of the delta nets
# and a penalty of BLOCKED_UM for each blocked pin that an item connects
# falls. On run r43's base the route left 12 or 13 violations at spare pins
# under the base's Metal2 and had to release neighbours (DR-12). Taking the nearest spare cell by cell spread one cluster of logic
# over three groups on run r44, since the first cells used up a group's
# single a21oi and o21ai.

import sys

BLOCKED_UM = 200.0


def read(path):
    items, spares, nets, pins, blocked = {}, {}, {}, {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "item":
            items[fields[1]] = fields[2]
            pins[fields[1]] = set(fields[3].split(","))
        elif fields[0] == "spare":
            spares[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            blocked[fields[1]] = set(name for name in fields[5].split(",") if name)
        elif fields[0] == "net":
            members = [name for name in fields[2].split(",") if name]
            fixed = [tuple(float(value) for value in point.split(":")) for point in fields[3].split(",") if point]
            nets[fields[1]] = (members, fixed)
        else:
            sys.exit(f"assign_spares: unknown row {fields[0]}")
    return items, spares, nets, pins, blocked


def main():
    problem, target = sys.argv[1:3]
    items, spares, nets, pins, blocked = read(problem)
    for name, kind in items.items():
        if not any(spare_kind == kind for spare_kind, _, _ in spares.values()):
            sys.exit(f"assign_spares: FAIL no free spare of kind {kind} for {name}")
    by_item = {name: [net for net, (members, _) in nets.items() if name in members] for name in items}

    def span(net, place):
        members, fixed = nets[net]
        points = list(fixed) + [spares[place[member]][1:] for member in members if member in place]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def penalty(name, spare):
        return BLOCKED_UM * len(pins[name] & blocked[spare])

    def cost(place, names=None):
        chosen = set()
        for name in names if names is not None else items:
            chosen.update(by_item[name])
        return sum(span(net, place) for net in (chosen if names is not None else nets)) + \
            sum(penalty(name, place[name]) for name in (names if names is not None else items))

    # Nearest free spare to the fixed pins of the item's nets, items with
    # the most fixed pins first
    def anchor(name):
        points = [point for net in by_item[name] for point in nets[net][1]]
        if not points:
            return None
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    place = {}
    used = set()
    order = sorted(items, key=lambda name: -sum(len(nets[net][1]) for net in by_item[name]))
    for name in order:
        centre = anchor(name)
        if centre is None:
            placed = [spares[spare][1:] for spare in place.values()]
            centre = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed)) \
                if placed else (0.0, 0.0)
        candidates = [spare for spare, (kind, _, _) in spares.items() if kind == items[name] and spare not in used]
        if not candidates:
            sys.exit(f"assign_spares: FAIL too few spares of kind {items[name]}")
        best = min(candidates, key=lambda spare: abs(spares[spare][1] - centre[0]) + abs(spares[spare][2] - centre[1])
                   + penalty(name, spare))
        place[name] = best
        used.add(best)
    start = cost(place)

    # Move or swap while the total falls
    for sweep in range(50):
        improved = False
        for name in items:
            owner = {spare: item for item, spare in place.items()}
            for spare, (kind, _, _) in spares.items():
                if kind != items[name] or spare == place[name]:
                    continue
                other = owner.get(spare)
                trial = dict(place)
                trial[name] = spare
                if other is not None:
                    trial[other] = place[name]
                names = [name] + ([other] if other is not None else [])
                if cost(trial, names) < cost(place, names) - 1e-6:
                    place = trial
                    owner = {spare: item for item, spare in place.items()}
                    improved = True
        if not improved:
            break
    final = cost(place)

    closed = sum(len(pins[name] & blocked[place[name]]) for name in items)
    with open(target, "w") as file:
        for name in items:
            spare = place[name]
            file.write(f"{name}\t{spare}\t{spares[spare][1]:.1f}\t{spares[spare][2]:.1f}\n")
    print(f"assign_spares: {len(items)} items on spares, cost {start:.0f} um nearest first, {final:.0f} um "
          f"after {sweep + 1} sweeps, {closed} blocked pins in use")


if __name__ == "__main__":
    main()
