#!/usr/bin/env python3
"""Bad census dumps: a spare lost in one stage, or a spare gate input off its tie"""

# Usage: make_bad.py DUMPS OUT MODE
# Copies the dumps that `make census` wrote (DUMPS) to OUT and breaks them:
#   lost     drops the first spare cell from the detailed-route stage's cells
#   rewired  moves the first spare gate input on a tie net to a signal net
# scripts/census.py must then fail with "spare cells lost" or with "spare
# pins are connected otherwise than the spare stage left them".

import re
import shutil
import sys

SPARE_GATE = re.compile(r"^spare_\d+_(nand2|nor2|inv|xor2|mux2|a21oi|o21ai|and2|buf)_\d+/")


def main():
    dumps, out, mode = sys.argv[1:4]
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(dumps, out)
    if mode == "lost":
        path = f"{out}/cells_routed.tsv"
        lines = open(path).readlines()
        index = next(number for number, line in enumerate(lines) if line.startswith("spare_"))
        print(f"make_bad: dropped {lines[index].split()[0]} from {path}")
        del lines[index]
        open(path, "w").writelines(lines)
    elif mode == "rewired":
        path = f"{out}/nets.tsv"
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
        source = next(row for row in rows if "tie" in row[0] and any(SPARE_GATE.match(pin) for pin in row[3].split(";")))
        pin = next(pin for pin in source[3].split(";") if SPARE_GATE.match(pin))
        target = next(row for row in rows if "spare" not in row[0] and "tie" not in row[0] and row[2] and row[3])
        source[3] = ";".join(load for load in source[3].split(";") if load != pin)
        target[3] = target[3] + ";" + pin
        print(f"make_bad: moved {pin} from {source[0]} to {target[0]}")
        open(path, "w").write("".join("\t".join(row) + "\n" for row in rows))
    else:
        sys.exit(f"make_bad: unknown mode {mode}")


if __name__ == "__main__":
    main()
