#!/usr/bin/env bash
# Four-state reset check with Poppy

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=rtl
build_dir=build/xcheck
vcd=""
threads=2
time_limit_s=900

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --build) build_dir=$2; shift 2 ;;
    --vcd) vcd=1; shift ;;
    *) echo "xcheck: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

# Find the tools and the clock gate's cell model
command -v poppy > /dev/null || fail "poppy is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$icg_model" ] || fail "cell model $icg_model is missing"
grep -q "module ICGx1_ASAP7_75t_R" "$icg_model" || fail "$icg_model does not define ICGx1_ASAP7_75t_R"

# List the design files, with rtl/ taken from the chosen folder
mkdir -p "$build_dir" || fail "cannot make $build_dir"
file_list=$build_dir/files.f
python3 - "$rtl_dir" > "$file_list" <<'EOF' || fail "cannot read the file list from design.json"
import json, sys
for name in json.load(open("design.json"))["files"]:
    if not name.startswith("rtl/"):
        sys.exit("unexpected design file " + name)
    print(sys.argv[1] + name[3:])
EOF
macro_models=$(ls "$rtl_dir"/macros/*.sv 2> /dev/null)
[ -n "$macro_models" ] || fail "no macro models in $rtl_dir/macros"
echo "$macro_models" >> "$file_list"
while read -r name; do
  [ -f "$name" ] || fail "design file $name is missing"
done < "$file_list"
echo "tb/xcheck_tb.sv" >> "$file_list"
echo "xcheck: $(grep -c . "$file_list") source files from $rtl_dir, cell model $icg_model"

# Compile and run in four states
log=$build_dir/xcheck.log
options=(--top xcheck_tb --seed 1 --threads "$threads" --build-threads "$threads" --cache "$build_dir/cache")
options+=(--no-outside=files -nospecify -v "$icg_model" -f "$file_list")
if [ -n "$vcd" ]; then
  options+=(-vcd "$build_dir/xcheck.vcd")
fi
echo "xcheck: running $(poppy --version), log in $log"
start=$(date +%s)
timeout "$time_limit_s" poppy sim "${options[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "xcheck: simulation ended with exit code $status after $(( $(date +%s) - start )) s"

# Pass only on a clean exit that printed the pass line.
# A copy of rtl/ whose TAP lacked the asynchronous trst_n reset was seen to fail here, with tdo_en,
# STATUS.BIST_ACTIVE and s_axis_sym_tready unknown, and so was one with m_axis_dec_tkeep unreset.
[ "$status" -ne 124 ] || fail "time limit of $time_limit_s s reached"
[ "$status" -eq 0 ] || fail "simulation exit code $status"
grep -q "^XCHECK PASS" "$log" || fail "no pass line in $log"
! grep -q "XCHECK FAIL" "$log" || fail "failure line in $log"
echo "xcheck: PASS"
