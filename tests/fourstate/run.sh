#!/usr/bin/env bash
# Four-state reset check of lsc

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/fourstate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Choose the design sources
netlist=${1:-}
if [ -n "$netlist" ]; then
  sources=("$(realpath "$netlist")")
  name=netlist
  plusargs=(+netlist)
else
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
  name=rtl
  plusargs=()
fi
echo "fourstate: compiling $name (${#sources[@]} files)"

# Compile with the kit models
# The cell file uses UDPs that are defined in a separate file of the kit.
cd "$root"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s lsc_fourstate_tb -o "$build/$name.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "${sources[@]}" tests/fourstate/lsc_fourstate_tb.sv >"$build/$name.compile.log" 2>&1 || {
  grep -v 'sorry:' "$build/$name.compile.log"
  echo "fourstate: FAIL, compile error"
  exit 1
}

# Show messages other than unsupported timing and sensitivity notes
# Icarus ignores the specify paths of the cell models and widens some always_comb sensitivities.
grep -v 'sorry: \(ifnone with an edge-sensitive path\|constant selects in always_\)' "$build/$name.compile.log" || true

# Simulate
echo "fourstate: simulating $name"
vvp -n "$build/$name.vvp" "${plusargs[@]}" | tee "$build/$name.log"
echo "fourstate: $name took $(( $(date +%s) - start )) s"

# Judge by the result line
if ! grep -q '^FOURSTATE PASS$' "$build/$name.log" || grep -q '^FOURSTATE FAIL' "$build/$name.log"; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS"
