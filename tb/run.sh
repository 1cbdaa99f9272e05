#!/usr/bin/env bash
# Testbench build and runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/sim
period_ns=1.111
threads=2

# Find the ICG model where the platform keeps it
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_file=$(grep -l 'module ICGx1_ASAP7_75t_R' "$cell_dir"/*.v 2>/dev/null | head -n 1)
if [ -z "$cell_file" ]; then
  echo "run.sh: no model of ICGx1_ASAP7_75t_R under $cell_dir" >&2
  exit 1
fi

# Collect sources and runs from design.json
mapfile -t rtl_files < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
')
mapfile -t bench_files < <(python3 -c '
import json
bench = json.load(open("design.json")).get("bench") or {}
for name in bench.get("files", ["tb/vrd_tb.sv"]):
    print(name)
')
# Take one run from the command line (tb/run.sh +test=bist), else every run in design.json
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c '
import json
bench = json.load(open("design.json")).get("bench") or {}
for entry in bench.get("plusargs", []):
    print(entry)
')
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "run.sh: design.json lists no bench runs" >&2
  exit 1
fi

# Build with Verilator
mkdir -p "$build"
echo "run.sh: building the testbench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --top-module vrd_tb -Mdir "$build/obj" -o vrd_tb \
     "${rtl_files[@]}" rtl/macros/*.sv "$cell_file" "${bench_files[@]}" \
     >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run.sh: build failed, see $build/build.log"
  exit 1
fi
echo "run.sh: built in $(( $(date +%s) - start )) s"

# Run each entry single-threaded, as sign-off does, with the core period added last
failed=0
total_ms=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  echo "run.sh: run $name"
  begin_ms=$(date +%s%3N)
  # shellcheck disable=SC2086
  "$build/obj/vrd_tb" $entry +period_ns=$period_ns >"$log" 2>&1
  status=$?
  elapsed_ms=$(( $(date +%s%3N) - begin_ms ))
  total_ms=$(( total_ms + elapsed_ms ))
  grep -E '^(FIGURE|BENCH)' "$log" | sed 's/^/    /'
  verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "run.sh: run $name FAILED after $(( elapsed_ms / 1000 )).$(( elapsed_ms % 1000 / 100 )) s, see $log"
    grep -m 5 'ERROR' "$log" | sed 's/^/    /'
    failed=$(( failed + 1 ))
  else
    echo "run.sh: run $name passed in $(( elapsed_ms / 1000 )).$(( elapsed_ms % 1000 / 100 )) s"
  fi
done

echo "run.sh: ${#runs[@]} runs, $failed failed, $(( total_ms / 1000 )).$(( total_ms % 1000 / 100 )) s of simulation"
[ $failed -eq 0 ]
