#!/usr/bin/env python3
"""Delta netlist of revision C as cell rows for the ECO script"""

# Usage: delta_cells.py DELTA.json OUT.tsv
# Each row: cell name, cell type, then PIN=NET for every pin. A net is the
# delta's port (bit-indexed for buses) or w<bit> for an inner wire.

import json
import sys

OUTPUT_PINS = {"X", "Y", "Q"}


def main():
    source, target = sys.argv[1:3]
    module = json.load(open(source))["modules"]["lsc_revc_delta"]

    names = {}
    for port, value in module["ports"].items():
        bits = value["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                sys.exit(f"delta_cells: port {port} bit {index} is the constant {bit}")
            name = f"{port}[{index}]" if len(bits) > 1 else port
            if bit in names:
                sys.exit(f"delta_cells: ports {names[bit]} and {name} are the same net")
            names[bit] = name

    rows = []
    drivers = {}
    for index, (cell, value) in enumerate(sorted(module["cells"].items())):
        pins = []
        for pin, bits in sorted(value["connections"].items()):
            if len(bits) != 1 or isinstance(bits[0], str):
                sys.exit(f"delta_cells: pin {pin} of {cell} is not one wire")
            net = names.get(bits[0], f"w{bits[0]}")
            if pin in OUTPUT_PINS:
                if net in drivers:
                    sys.exit(f"delta_cells: {net} has two drivers")
                drivers[net] = cell
            pins.append(f"{pin}={net}")
        rows.append("\t".join([f"c{index}", value["type"]] + pins))

    for port, value in module["ports"].items():
        if value["direction"] == "output":
            for index in range(len(value["bits"])):
                name = f"{port}[{index}]" if len(value["bits"]) > 1 else port
                if name not in drivers:
                    sys.exit(f"delta_cells: output {name} has no driver")

    with open(target, "w") as file:
        file.write("\n".join(rows) + "\n")
    print(f"delta_cells: {len(rows)} cells")


if __name__ == "__main__":
    main()
