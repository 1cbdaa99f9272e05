#!/usr/bin/env bash
# Scan and BIST simulations of the netlist

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

flow_results=build/flow/results/asap7/vrd/base
build_dir=build/netsim
netlist=""
def=""
chains=""
summary=""
fault=${BIST_FAULT:-g_engine[1].u_engine}
threads=2
time_limit_s=600
benches=()

usage() {
  echo "usage: tools/netlist_sim.sh [--netlist FILE.v | --def FILE.def] [--chains TSV] [--summary TSV]"
  echo "                            [--fault TEXT] [--build DIR] [scan] [bist]"
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --summary) summary=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --build) build_dir=$2; shift 2 ;;
    scan | bist) benches+=("$1"); shift ;;
    -h | --help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done
[ ${#benches[@]} -gt 0 ] || benches=(scan bist)

fail() {
  echo "netlist_sim: FAIL: $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - $1 )) s"
}

# Check the tools and the kit's cell models
for tool in poppy openroad python3 sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
cell_models=(
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_dir/empty.v"
)
for model in "${cell_models[@]}"; do
  [ -f "$model" ] || fail "cell model $model is missing"
done
macro_models=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv)
for model in "${macro_models[@]}"; do
  [ -f "$model" ] || fail "macro model $model is missing"
done

# Compile the package with the benches, which take the engine and macro counts from it,
# because a netlist carries no package
package=rtl/vrd_pkg.sv
[ -f "$package" ] || fail "package $package is missing"

# Take the routed layout when there is one, else the placed one
if [ -z "$netlist" ] && [ -z "$def" ]; then
  if [ -f build/flow/final.def ]; then
    def=build/flow/final.def
  elif [ -f build/flow/final.v ]; then
    netlist=build/flow/final.v
  else
    def=$flow_results/3_3_place_gp.def
  fi
fi
# Take the chain files beside the layout, else the layout flow's
layout_dir=$(dirname "${def:-$netlist}")
[ -n "$chains" ] || chains=$( [ -f "$layout_dir/scan_chains.tsv" ] && echo "$layout_dir" || echo "$flow_results")/scan_chains.tsv
[ -n "$summary" ] || summary=$(dirname "$chains")/scan_summary.tsv
source_file=${def:-$netlist}
for file in "$source_file" "$chains" "$summary"; do
  [ -f "$file" ] || fail "$file is missing"
done
start=$(date +%s)

# Copy the inputs first, so that a layout run going on beside this one cannot mix two layouts
inputs=$build_dir/inputs
rm -rf "$inputs"
mkdir -p "$inputs" "$build_dir/netlist" || fail "cannot make $build_dir"
cp "$source_file" "$inputs/" || fail "cannot copy $source_file"
cp "$chains" "$inputs/scan_chains.tsv" || fail "cannot copy $chains"
cp "$summary" "$inputs/scan_summary.tsv" || fail "cannot copy $summary"
layout_copy=$(realpath "$inputs/$(basename "$source_file")")
chains_copy=$inputs/scan_chains.tsv
summary_copy=$inputs/scan_summary.tsv

# Write the netlist of a layout with openroad
netlist=$layout_copy
if [ -n "$def" ]; then
  netlist=$build_dir/netlist/from_def.v
  stamp=$(sha256sum "$layout_copy" | cut -d' ' -f1)
  if [ ! -f "$netlist" ] || [ "$(cat "$netlist.sha256" 2> /dev/null)" != "$stamp" ]; then
    echo "netlist_sim: writing the netlist of $def"
    lef=$flow_home/platforms/asap7/lef
    cat > "$build_dir/netlist/write_netlist.tcl" <<EOF
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/fakeram_256x128.lef
read_lef $lef/fakeregfile_128x64.lef
read_def $layout_copy
write_verilog $(realpath "$build_dir/netlist")/from_def.v
EOF
    rm -f "$netlist" "$netlist.sha256"
    openroad -no_init -no_splash -exit "$build_dir/netlist/write_netlist.tcl" \
      > "$build_dir/netlist/write_netlist.log" 2>&1 || fail "openroad failed, see $build_dir/netlist/write_netlist.log"
    [ -s "$netlist" ] || fail "openroad wrote no netlist, see $build_dir/netlist/write_netlist.log"
    echo "$stamp" > "$netlist.sha256"
  fi
fi
echo "netlist_sim: netlist of $source_file, chains of $chains"

# Name the RVT masters in a run-time copy, because the platform ships RVT models only
# and the three flavors of a cell share one function
sim_netlist=$build_dir/netlist/vrd_sim.v
sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$sim_netlist" || fail "cannot copy $netlist"
masters=$(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$sim_netlist" | sort -u | tr -d ' ')
for master in $masters; do
  [[ $master == *_R ]] || fail "no model for master $master"
  grep -qE "^module $master([ (;]|\$)" "${cell_models[@]}" || fail "no model of $master under $cell_dir"
done
echo "netlist_sim: $(echo "$masters" | wc -w) cell masters, every one modelled under $cell_dir"

# Run a bench in four states from an unknown start, with the kit's models and no timing.
# Verilator 5.046 was tried first: it flushed every chain, but in capture a register behind a
# clock gate whose enable comes from a register of the same gate took its neighbour's new value,
# with and without its gate optimization, so its capture disagreed with this simulator and with
# the prediction from the cell functions, which agree with each other.
run_bench() {
  local bench=$1
  local log=$2
  shift 2
  local begin
  begin=$(date +%s)
  local options=(-nospecify --top "${bench}_tb" --seed 1 --threads "$threads" --build-threads "$threads"
                 --cache "$build_dir/cache")
  for model in "${cell_models[@]}"; do
    options+=(-v "$model")
  done
  timeout "$time_limit_s" poppy sim "${options[@]}" "${macro_models[@]}" "$sim_netlist" "$package" "tb/${bench}_tb.sv" "$@" \
    > "$log" 2>&1
  local status=$?
  grep -E '^(scan_tb:|bist_tb:|SCAN|BIST|FATAL)|stuck at' "$log" | sed 's/^/    /'
  echo "netlist_sim: run ended with exit code $status after $(elapsed "$begin")"
  [ $status -ne 124 ] || fail "time limit of $time_limit_s s reached, see $log"
  return $status
}

failed=0

# Scan: flush every chain, then capture once against the prediction from the cell functions.
# A copy of the chain file without one flop of chain 3 was seen to fail here: the flush found
# 1074 flops, true, where the file gave 1073, inverted.
scan_sim() {
  local folder=$build_dir/scan
  local begin
  local problems=0
  begin=$(date +%s)
  mkdir -p "$folder/data"
  rm -f "$folder"/data/*.hex
  echo "netlist_sim: scan patterns and capture prediction"
  if ! python3 scripts/scan_patterns.py --netlist "$netlist" --chains "$chains_copy" --summary "$summary_copy" \
      --out "$folder/data" 2>&1 | tee "$folder/patterns.log" | sed 's/^/    /'; then
    echo "netlist_sim: the chain files or the prediction failed, see $folder/patterns.log"
    problems=1
  fi
  if [ -s "$folder/data/unload.hex" ]; then
    echo "netlist_sim: scan run"
    run_bench scan "$folder/run.log" +data="$(realpath "$folder/data")" || problems=1
    grep -q '^SCAN PASS' "$folder/run.log" || problems=1
  else
    echo "netlist_sim: no patterns to simulate"
    problems=1
  fi
  if [ $problems -eq 0 ]; then
    echo "netlist_sim: scan PASS in $(elapsed "$begin")"
  else
    echo "netlist_sim: scan FAIL, logs in $folder"
    failed=$((failed + 1))
  fi
}

# BIST: March C- through the TAP on clean models, then with one stuck cell
bist_sim() {
  local folder=$build_dir/bist
  local begin
  begin=$(date +%s)
  mkdir -p "$folder"
  local runs_failed=0
  echo "netlist_sim: BIST on clean memory models"
  run_bench bist "$folder/clean.log" || runs_failed=1
  grep -q '^BIST PASS' "$folder/clean.log" || runs_failed=1
  if grep -q 'stuck at' "$folder/clean.log"; then
    echo "netlist_sim: a fault was injected into the clean run"
    runs_failed=1
  fi
  echo "netlist_sim: BIST with one stuck cell in the macro matching '$fault'"
  run_bench bist "$folder/fault.log" "+sram_fault=$fault" || runs_failed=1
  grep -q '^BIST PASS' "$folder/fault.log" || runs_failed=1
  if [ "$(grep -c 'stuck at' "$folder/fault.log")" -ne 1 ]; then
    echo "netlist_sim: '$fault' matched $(grep -c 'stuck at' "$folder/fault.log") macro models, not one"
    runs_failed=1
  fi
  if [ $runs_failed -eq 0 ]; then
    echo "netlist_sim: bist PASS in $(elapsed "$begin")"
  else
    echo "netlist_sim: bist FAIL, logs in $folder"
    failed=$((failed + 1))
  fi
}

for bench in "${benches[@]}"; do
  "${bench}_sim"
done
echo "netlist_sim: ${#benches[@]} simulations, $failed failed, $(elapsed "$start") in all"
[ $failed -eq 0 ]
