#!/usr/bin/env python3
"""Layers below Metal1 of two GDS files, fill included"""

# Usage: check_base_layers.py BASE.gds REVISION.gds
# A metal-only revision keeps every shape on the layers below Metal1 (wells,
# diffusions, poly, contacts, their fill and the boundary), in every cell and
# in the same places. The cells are compared by name: their shapes on those
# layers, and the instances of cells that hold such shapes.

import sys

import klayout.db as db

# Metal1 to TopMetal2 and the vias between them
BACK_END = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def front_end_layers(layout):
    return {index: layout.get_info(index) for index in layout.layer_indexes()
            if layout.get_info(index).layer not in BACK_END}


def describe(layout):
    """Front-end shapes and instances of every cell, by cell name."""
    layers = front_end_layers(layout)
    holds = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = any(not cell.shapes(index).is_empty() for index in layers)
        children = any(holds.get(layout.cell(instance.cell_index).name) for instance in cell.each_inst())
        holds[cell.name] = own or children
    cells = {}
    for cell in layout.each_cell():
        if not holds[cell.name]:
            continue
        shapes = []
        for index, info in layers.items():
            for shape in cell.shapes(index).each():
                shapes.append(f"{info.layer}/{info.datatype} {shape}")
        instances = [f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.size()}"
                     for instance in cell.each_inst() if holds[layout.cell(instance.cell_index).name]]
        cells[cell.name] = (sorted(shapes), sorted(instances))
    return cells, {f"{info.layer}/{info.datatype}" for info in layers.values()}


def main():
    base_path, revision_path = sys.argv[1:3]
    print(f"check_base_layers: reading {base_path} and {revision_path}", flush=True)
    base, base_layers = describe(read(base_path))
    revision, revision_layers = describe(read(revision_path))
    problems = []
    if base_layers != revision_layers:
        problems.append(f"front-end layers differ: {sorted(base_layers ^ revision_layers)}")
    for name in sorted(set(base) | set(revision)):
        if name not in revision or name not in base:
            problems.append(f"cell {name} holds front-end shapes in only one file")
            continue
        base_shapes, base_instances = base[name]
        shapes, instances = revision[name]
        if base_shapes != shapes:
            extra = len(set(shapes) - set(base_shapes)) + len(set(base_shapes) - set(shapes))
            problems.append(f"cell {name}: {len(base_shapes)} and {len(shapes)} front-end shapes, {extra} differ")
        if base_instances != instances:
            problems.append(f"cell {name}: {len(base_instances)} and {len(instances)} instances of front-end cells")
    shapes = sum(len(value[0]) for value in base.values())
    instances = sum(len(value[1]) for value in base.values())
    print(f"check_base_layers: {len(base)} cells, {shapes} shapes and {instances} instances on "
          f"{len(base_layers)} front-end layers compared")
    for problem in problems[:20]:
        print(f"check_base_layers: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("check_base_layers: PASS, every layer below Metal1 is the same")


if __name__ == "__main__":
    main()
