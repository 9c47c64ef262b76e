#!/usr/bin/env python3
"""Design file of revision C with paths from the project's root"""

# Usage: design_json.py SOURCE_DIR OUT.json
# SOURCE_DIR is the patched copy; its design.json names files relative to
# itself, and sign-off reads them relative to the project's root.

import json
import os
import sys

source, target = sys.argv[1:3]
prefix = os.path.relpath(source) + "/"
design = json.load(open(os.path.join(source, "design.json")))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]
design["flow"]["config"] = prefix + design["flow"]["config"]
design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"design_json: {target} names {len(design['files'])} RTL files under {prefix}")
