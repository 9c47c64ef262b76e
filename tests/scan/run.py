#!/usr/bin/env python3
# Scan shift simulation

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RESULTS = "build/flow/results/ihp-sg13g2/lsc/base"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
CHAINS = 8
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", re.M)


def say(text):
    print(f"scan: {text}", flush=True)


def read_netlist(path, renamed_path=None):
    """Instances of the top module by name, with their pin connections, and the aliases of assign statements.
    With renamed_path, also writes a copy in which no instance has the name of a net."""
    with open(path) as stream:
        text = stream.read()
    cells = {}
    spans = []
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
        spans.append((match.start(2), match.end(2), name.strip()))
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    if renamed_path is None:
        return cells, aliases

    # Verilator refuses an instance that shares its name with a net, so rename such instances in the copy
    nets = set(WIRE.findall(text))
    clashes = [span for span in spans if span[2] in nets]
    pieces = []
    last = 0
    for start, end, name in clashes:
        pieces += [text[last:start], f"{name}_instance" if not name.startswith("\\") else f"{name}_instance "]
        last = end
    pieces.append(text[last:])
    with open(renamed_path, "w") as stream:
        stream.write("".join(pieces))
    return cells, aliases, [name for _, _, name in clashes]


def trace_chains(cells, aliases):
    """Follows each scan input through SCD and Q of the scan flops, and through buffers, to a scan output."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master == SCAN_FLOP and pin == "SCD" or BUFFERS.match(master) and pin == "A":
                loads[net].append((name, pin))
    outputs = collections.defaultdict(list)
    for port, net in aliases.items():
        outputs[net].append(port)

    def next_stops(net):
        """Scan flops and scan outputs that a net reaches through buffers."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("port", port) for port in outputs[current] + ([current] if current.startswith("scan_out[") else [])]
            for name, pin in loads[current]:
                master, pins = cells[name]
                if master == SCAN_FLOP:
                    found.append(("flop", name))
                elif "X" in pins:
                    queue.append(pins["X"])
        return found

    chains = []
    problems = []
    for chain in range(CHAINS):
        flops = []
        net = f"scan_in[{chain}]"
        end = None
        while True:
            stops = next_stops(net)
            ports = [name for kind, name in stops if kind == "port"]
            flops_next = [name for kind, name in stops if kind == "flop"]
            if ports and not flops_next:
                end = ports[0]
                break
            if len(flops_next) != 1 or ports:
                where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
                problems.append(f"chain {chain} {where} reaches {len(flops_next)} scan flops and ports {ports}")
                break
            flop = flops_next[0]
            if flop in flops:
                problems.append(f"chain {chain} loops back to {flop}")
                break
            flops.append(flop)
            net = cells[flop][1].get("Q", "")
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}, not scan_out[{chain}]")
        chains.append((flops, end))
    return chains, problems


def clock_ports(cells, aliases):
    """Clock port behind each net, back through buffers, inverters and clock gates."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)
    reverse = {right: left for left, right in aliases.items()}
    found = {}

    def port(net):
        if net in found:
            return found[net]
        path = []
        current = net
        while current not in found:
            path.append(current)
            if current in ("clk_core", "pclk"):
                found[current] = current
                break
            if reverse.get(current) in ("clk_core", "pclk"):
                found[current] = reverse[current]
                break
            master, pins = drivers.get(current, ("", {}))
            source = pins.get("CLK") if master.startswith("sg13g2_slgcp") else pins.get("A")
            if source is None or len(path) > 200:
                found[current] = None
                break
            current = source
        for step in path:
            found[step] = found[current]
        return found[net]

    return port


def main():
    parser = argparse.ArgumentParser(description="Shift a walking 1 and a random word through every scan chain")
    parser.add_argument("netlist", nargs="?", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    liberty = f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_models = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    for path in (arguments.netlist, liberty, sram_models):
        if not os.path.exists(path):
            say(f"FAIL missing input {path}")
            return 1
    start = time.time()

    # Trace the chains in the netlist
    say(f"reading {arguments.netlist}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    cells, aliases, clashes = read_netlist(arguments.netlist, netlist)
    if clashes:
        say(f"note: {len(clashes)} instances share their names with nets, such as {clashes[0]}, "
            f"and are renamed in the simulated copy")
    scan_flops = {name for name, (master, _) in cells.items() if master == SCAN_FLOP}
    say(f"{len(cells)} instances, {len(scan_flops)} scan flops")
    chains, problems = trace_chains(cells, aliases)
    chained = set()
    port = clock_ports(cells, aliases)
    for chain, (flops, end) in enumerate(chains):
        chained.update(flops)

        # Seven chains on clk_core and the last on pclk
        clocks = sorted({str(port(cells[flop][1].get("CLK", ""))) for flop in flops})
        wanted = "pclk" if chain == CHAINS - 1 else "clk_core"
        say(f"chain {chain}: {len(flops)} flops, scan_in[{chain}] to {end or 'no scan output'}, clocks {', '.join(clocks)}")
        if flops and clocks != [wanted]:
            problems.append(f"chain {chain} is clocked by {', '.join(clocks)}, not {wanted} alone")
    left_out = scan_flops - chained
    if left_out:
        problems.append(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
    if not scan_flops:
        problems.append("no scan flops in the netlist")
    for problem in problems:
        say(f"FAIL {problem}")

    # Cell models from Liberty, with an own clock gate model, which Liberty's state table leaves out
    cell_models = os.path.join(work, "cells.v")
    say("writing cell models from Liberty")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"delete sg13g2_slgcp_1; write_verilog -noattr {cell_models}"],
                            capture_output=True, text=True, env=environment)
    if result.returncode:
        say(f"FAIL yosys could not read {liberty}:\n{result.stdout}{result.stderr}")
        return 1
    macros = sorted({master for master, _ in cells.values() if master.startswith("RM_IHPSG13_")})
    models = [cell_models, os.path.join(ROOT, "tests/scan/sg13g2_slgcp_1.v")]
    models += [f"{sram_models}/{macro}.v" for macro in macros]
    models += [f"{sram_models}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] if any("_2P_" in macro for macro in macros) else []
    models += [f"{sram_models}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"] if any("_1P_" in macro for macro in macros) else []

    # Build the bench with Verilator
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    say(f"building with Verilator on {arguments.threads} threads")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "lsc_scan_tb", "-j", str(arguments.threads), "--Mdir", build, "-o", "lsc_scan_tb",
               *models, netlist, os.path.join(ROOT, "tests/scan/lsc_scan_tb.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        say(f"FAIL Verilator stopped, see {work}/build.log")
        return 1
    say(f"built in {time.time() - start:.0f} s")

    # Shift, with each chain's traced length and a flush as long as all scan flops together
    plusargs = [f"+length{chain}={max(len(flops), 1)}" for chain, (flops, _) in enumerate(chains)]
    plusargs += [f"+flush={len(scan_flops) + 1}", f"+seed={arguments.seed}"]
    passed = False
    with subprocess.Popen([os.path.join(build, "lsc_scan_tb"), *plusargs], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            print(line, end="", flush=True)
            if line.strip() == "SCAN PASS":
                passed = True
    if process.returncode:
        say(f"FAIL the simulation ended with code {process.returncode}")
        passed = False

    say(f"took {time.time() - start:.0f} s")
    if problems or not passed:
        say(f"FAIL{', chain structure' if problems else ''}{', shift simulation' if not passed else ''}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
