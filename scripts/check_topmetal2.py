#!/usr/bin/env python3
# TopMetal2 keep-out check

import argparse
import os
import re
import sys

import klayout.db as kdb

RESULTS = "build/flow/results/ihp-sg13g2/lsc/base"
KIT_CELLS = re.compile(r"^(sg13g2_|RM_IHPSG13_)")


def say(text):
    print(f"check_topmetal2: {text}", flush=True)


def topmetal2_layers(map_path):
    """GDS layer numbers of TopMetal2 in the kit's layer map."""
    numbers = set()
    with open(map_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and (words[0] == "TopMetal2" or words[-3].startswith("TopMetal2/")):
                numbers.add(int(words[-2]))
    return numbers


def shapes_below(cell, indexes):
    """Shapes of a cell and of everything it places."""
    count = 0
    for index in indexes:
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    return count


def main():
    parser = argparse.ArgumentParser(description="No shape on TopMetal2 in the block's own cells")
    parser.add_argument("gds", nargs="?", default=f"{RESULTS}/6_final.gds")
    parser.add_argument("--map", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--top", help="top cell, by default the only one, else lsc")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.map):
        if not os.path.isfile(path):
            say(f"FAIL missing input {path}")
            return 1

    # Find the layer in the map
    numbers = topmetal2_layers(arguments.map)
    if not numbers:
        say(f"FAIL no TopMetal2 in {arguments.map}")
        return 1
    say(f"TopMetal2 is GDS layer {', '.join(map(str, sorted(numbers)))}, every datatype")

    # Read the layout
    say(f"reading {arguments.gds}")
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = list(layout.top_cells())
    wanted = arguments.top or (tops[0].name if len(tops) == 1 else "lsc")
    tops = [cell for cell in tops if cell.name == wanted]
    if len(tops) != 1:
        say(f"FAIL no top cell {wanted} among {[cell.name for cell in layout.top_cells()]}")
        return 1
    top = tops[0]
    placed = set(top.called_cells()) | {top.cell_index()}
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers]
    say(f"top cell {top.name}, {layout.cells()} cells, TopMetal2 layers present: "
        f"{', '.join(str(layout.get_info(index)) for index in indexes) or 'none'}")

    # Mark the kit's cells and everything below them
    kit = set()
    for cell in layout.each_cell():
        if KIT_CELLS.match(cell.name):
            kit.add(cell.cell_index())
            kit.update(cell.called_cells())

    # Count the shapes of each cell, and of each kit master with its subcells
    failures = 0
    own_cells = 0
    for cell in layout.each_cell():
        if cell.cell_index() not in placed:
            continue
        if cell.cell_index() not in kit:
            own_cells += 1
            for index in indexes:
                count = cell.shapes(index).size()
                if count:
                    box = next(iter(cell.shapes(index).each())).bbox().to_dtype(layout.dbu)
                    say(f"FAIL cell {cell.name} has {count} shapes on {layout.get_info(index)}, one at {box}")
                    failures += 1

    # Report the kit's masters that the block places, macros always and cells where they hold any
    masters = {child for cell in layout.each_cell() if cell.cell_index() in placed and cell.cell_index() not in kit
               for child in cell.each_child_cell() if child in kit}
    for index in sorted(masters, key=lambda index: layout.cell(index).name):
        master = layout.cell(index)
        count = shapes_below(master, indexes)
        if count or master.name.startswith("RM_"):
            say(f"kit master {master.name} holds {count} TopMetal2 shapes in its own layout, a fact of the kit")

    # Count everything under the top, kit cells included
    flat = shapes_below(top, indexes)
    say(f"{own_cells} own cells checked, {flat} TopMetal2 shapes under {top.name} in all")

    if not own_cells:
        say(f"FAIL {top.name} holds no cell of the block's own")
        return 1
    if failures:
        say(f"FAIL, TopMetal2 shapes in {failures} own cells or layers")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
