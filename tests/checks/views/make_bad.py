#!/usr/bin/env python3
"""Bad hand-off views"""

import re
import sys
from pathlib import Path

DESIGN = "lsc"


def move_pin(lef, name):
    """Move one pin from the south edge to the east edge, on Metal3."""
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", lef)[1])
    pattern = rf"(PIN {re.escape(name)}\n.*?LAYER )\S+( ;\s*RECT )[^;]*(;.*?END {re.escape(name)}\n)"
    moved, count = re.subn(pattern, rf"\g<1>Metal3\g<2> {width - 1.2:.2f} 100.00 {width:.2f} 100.30 \g<3>", lef, flags=re.S)
    if count != 1:
        sys.exit(f"make_bad: no pin {name} in the LEF")
    return moved


def shift_setup(liberty, name, shift):
    """Make one input's setup constraints shift ns larger."""
    start = liberty.index(f'pin("{name}")')
    setup = liberty.index("timing_type : setup_rising;", start)
    end = liberty.index("}\n      }", setup)
    body = re.sub(r'values\("([-\d.]+)"\)', lambda match: f'values("{float(match[1]) + shift:.5f}")', liberty[setup:end])
    return liberty[:setup] + body + liberty[end:]


views, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

print("make_bad: trc_ready moved to the east edge of the LEF")
(out / f"{DESIGN}.lef").write_text(move_pin((views / f"{DESIGN}.lef").read_text(), "trc_ready"))

print("make_bad: ft_in[5] with a setup constraint 20 ps short in the slow model")
model = f"{DESIGN}_slow_1p08V_125C.lib"
(out / model).write_text(shift_setup((views / model).read_text(), "ft_in[5]", -0.020))

print("make_bad: the Metal5 obstruction left out of the LEF")
lef = (views / f"{DESIGN}.lef").read_text()
lef, count = re.subn(r"\n\s*LAYER Metal5 ;\n\s*RECT[^;]*;", "", lef)
if count != 1:
    sys.exit("make_bad: no single Metal5 obstruction in the LEF")
(out / f"{DESIGN}_no_metal5_obs.lef").write_text(lef)
