#!/usr/bin/env python3
"""Flow stages by content"""

# Usage: stages.py SOURCE_ROOT WORK_HOME VARIANT [NAME=VALUE ...]
#
# Each stage gets a digest of the files that its settings name, of its
# settings in flow/config.mk and on the make command line, and of the stage
# before it. A stage whose digest changed since the last run loses its
# results and those of every later stage, so the flow runs them again.

import hashlib
import json
import os
import re
import sys

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]
PREFIXES = {"synth": "1_", "floorplan": "2_", "place": "3_", "cts": "4_", "route": "5_", "final": "6_"}
ORFS_STAGES = {"grt": "route", "generate_abstract": "final", "test": "final"}

# Settings of this project that ORFS does not know
OWN_STAGES = {
    "FLOOR_UTILIZATION": "floorplan",
    "FLOOR_ASPECT_RATIO": "floorplan",
    "LSC_PINS": "floorplan",
    "TIE_FANOUT": "floorplan",
    "FASTROUTE_TCL": "floorplan",
    "LSC_MAX_WIRE_LENGTH": "place",
    "LSC_SPARES_TCL": "place",
    "LSC_SPARE_DENSITY_GROUPS": "place",
    "LSC_SPARE_REACH": "place",
    "LSC_SPARE_PCLK_GROUPS": "place",
    "LSC_WIDE_NET_SINKS": "place",
    "LSC_WIDE_TCL": "place",
    "LSC_TREE_ADVANCE_FLOOR": "cts",
    "LSC_CTS_DUMMY_LOADS": "cts",
    "LSC_TRUNK_CELL": "cts",
    "LSC_TRUNK_STEP": "cts",
    "LSC_SPINE_TAPS": "cts",
    "LSC_LEAF_MERGE_SPAN": "cts",
    "LSC_LEAF_CELL": "cts",
    "LSC_DIODES_TCL": "route",
    "LSC_FINAL_SETUP_REPAIR": "route",
    "LSC_GRT_PARASITICS": "route",
    "LSC_RECOVER_POWER": "route",
    "CLOSURE_SETUP_MARGIN": "final",
    "CLOSURE_HOLD_MARGIN": "final",
    "CLOSURE_MACRO_WIRE": "final",
    "CLOSURE_CHAIN_SPAN": "final",
    "CLOSURE_FILL_SETUP_MARGIN": "final",
    "CLOSURE_FILL_HOLD_MARGIN": "final",
}


def read_settings(path):
    """Return the exported settings of a make file, continuation lines joined."""
    settings = {}
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def stage_of(name, known):
    """Return the earliest stage that reads a setting."""
    if name in OWN_STAGES:
        return OWN_STAGES[name]
    stages = known.get(name, {}).get("stages", [])
    stages = [ORFS_STAGES.get(stage, stage) for stage in stages]
    stages = [stage for stage in stages if stage in STAGES]
    if not stages:
        return "synth"
    return min(stages, key=STAGES.index)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        digest.update(file.read())
    return digest.hexdigest()


def main():
    root, work_home, variant = sys.argv[1:4]
    overrides = dict(argument.split("=", 1) for argument in sys.argv[4:] if "=" in argument)

    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as file:
        known = yaml.safe_load(file)

    # Only ORFS settings and the project's own count; NUM_CORES changes no result
    settings = read_settings(os.path.join(root, "flow", "config.mk"))
    for name, value in overrides.items():
        if (name in known or name in settings or name in OWN_STAGES) and name != "NUM_CORES":
            settings[name] = value

    # Sort settings and the files they name into stages
    inputs = {stage: [] for stage in STAGES}
    for name, value in sorted(settings.items()):
        stage = stage_of(name, known)
        inputs[stage].append(f"{name}={value}")
        for relative in re.findall(r"\$\(FLOW_DIR\)/(\S+)", value):
            path = os.path.join(root, "flow", relative)
            inputs[stage].append(f"{relative}:{file_digest(path)}")
    with open(os.path.join(root, "design.json")) as file:
        design = json.load(file)
    for relative in ["design.json"] + design["files"]:
        inputs["synth"].append(f"{relative}:{file_digest(os.path.join(root, relative))}")

    stamps = os.path.join(work_home, "stamps", variant)
    os.makedirs(stamps, exist_ok=True)
    previous = ""
    stale = None
    for stage in STAGES:
        digest = hashlib.sha256("\n".join([previous] + inputs[stage]).encode()).hexdigest()
        previous = digest
        stamp = os.path.join(stamps, stage)
        recorded = open(stamp).read().strip() if os.path.exists(stamp) else ""
        if stale is None and digest != recorded:
            stale = stage
        if stale is not None:
            with open(stamp, "w") as file:
                file.write(digest + "\n")

    if stale is None:
        print(f"stages: {variant} is up to date with its inputs")
        return

    # Drop the results of the first changed stage and of every later one
    later = STAGES[STAGES.index(stale):]
    removed = 0
    for folder in ["results", "logs", "reports"]:
        path = os.path.join(work_home, folder, "ihp-sg13g2", "lsc", variant)
        if not os.path.isdir(path):
            continue
        for name in os.listdir(path):
            if any(name.startswith(PREFIXES[stage]) for stage in later):
                os.remove(os.path.join(path, name))
                removed += 1
    print(f"stages: {variant} changed from {stale} on, removed {removed} files")


if __name__ == "__main__":
    main()
