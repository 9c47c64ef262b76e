#!/usr/bin/env python3
# Fill shapes of a filled GDS as text, for scripts/fill_timing.tcl
#
# Writes one line a shape: LAYER X1 Y1 X2 Y2 in database units of the GDS
# (1 nm), for the metal fill layers that the extraction knows (Metal1 to
# Metal5, TopMetal1). A fill shape that is not a rectangle stops the script.
#
# Usage: fill_shapes.py FILLED.gds OUT.txt [TOP]

import sys

import klayout.db as kdb

METAL_FILL = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
              "Metal5": (67, 22), "TopMetal1": (126, 22)}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: fill_shapes.py FILLED.gds OUT.txt [TOP]")
    path, out_path = sys.argv[1], sys.argv[2]
    top_name = sys.argv[3] if len(sys.argv) == 4 else "lsc"
    layout = kdb.Layout()
    layout.read(path)
    if abs(layout.dbu - 0.001) > 1e-12:
        sys.exit(f"fill_shapes: database unit {layout.dbu} um, expected 0.001")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"fill_shapes: no cell {top_name} in {path}")
    total = 0
    with open(out_path, "w") as out:
        for name, (number, datatype) in METAL_FILL.items():
            index = layout.find_layer(number, datatype)
            count = 0
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    polygon = iterator.shape().polygon.transformed(iterator.trans())
                    if not polygon.is_box():
                        sys.exit(f"fill_shapes: a {name} fill shape is not a rectangle: {polygon}")
                    box = polygon.bbox()
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
                    iterator.next()
            print(f"fill_shapes: {name}: {count}")
            if count == 0:
                sys.exit(f"fill_shapes: no {name} fill in {path}")
            total += count
    print(f"fill_shapes: {total} shapes written to {out_path}")


if __name__ == "__main__":
    main()
