#!/usr/bin/env bash
# APB wait-state check of lsc

set -euo pipefail

: "${PDK_ROOT:?waits: PDK_ROOT must name the kit root}"
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/waits
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
compile_seconds=60
simulate_seconds=120
mkdir -p "$build"

# Choose the design sources
# With an RTL folder given, each listed file is taken from it by its base name.
rtl_dir=${1:-}
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
if [ "${#listed[@]}" -eq 0 ]; then
  echo "waits: FAIL, no source files in $root/design.json"
  exit 1
fi
sources=()
if [ -n "$rtl_dir" ]; then
  rtl_dir=$(realpath "$rtl_dir")
  for file in "${listed[@]}"; do
    sources+=("$rtl_dir/$(basename "$file")")
  done
  name=$(basename "$rtl_dir")
else
  for file in "${listed[@]}"; do
    sources+=("$root/$file")
  done
  name=rtl
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "waits: FAIL, missing source $file"
    exit 1
  fi
done
echo "waits: compiling $name (${#sources[@]} files from $(dirname "${sources[-1]}"))"

# Compile with the kit models
# The cell file uses UDPs that are defined in a separate file of the kit.
start=$(date +%s)
status=0
timeout "$compile_seconds" iverilog -g2012 -DFUNCTIONAL -s lsc_waits_tb -o "$build/$name.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "${sources[@]}" "$root/tests/waits/lsc_waits_tb.sv" >"$build/$name.compile.log" 2>&1 || status=$?
filter='sorry: \(ifnone with an edge-sensitive path\|constant selects in always_\)'
if [ "$status" -ne 0 ]; then
  grep -v "$filter" "$build/$name.compile.log" || true
  if [ "$status" -eq 124 ]; then
    echo "waits: FAIL, compile timed out after $compile_seconds s"
  else
    echo "waits: FAIL, compile error"
  fi
  exit 1
fi

# Show messages other than unsupported timing and sensitivity notes
# Icarus ignores the specify paths of the cell models and widens some always_comb sensitivities.
grep -v "$filter" "$build/$name.compile.log" || true

# Simulate
echo "waits: simulating $name"
status=0
timeout "$simulate_seconds" vvp -n "$build/$name.vvp" | tee "$build/$name.log" || status=$?
echo "waits: $name took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  echo "waits: FAIL, simulation ended with status $status (124 is a time-out after $simulate_seconds s)"
  exit 1
fi

# Judge by the result line
if ! grep -q '^WAITS PASS' "$build/$name.log" || grep -q '^WAITS FAIL' "$build/$name.log"; then
  echo "waits: FAIL"
  exit 1
fi
echo "waits: PASS"
