#!/usr/bin/env bash
# BIST runs at other engine counts

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
counts=${ENGINE_COUNTS:-3 4}

# Copy the sources with the engine count changed, as synthesis of other counts does, and run BIST,
# and BIST with a stuck cell in the last engine's survivor memory
run_count() {
  local count=$1
  local tree=build/bench_engines/engines_$count
  local failed=0
  rm -rf "$tree"
  mkdir -p "$tree/rtl" "$tree/tb" "$tree/tests"
  cp rtl/*.sv "$tree/rtl/"
  cp -r rtl/macros "$tree/rtl/"
  cp tb/run.sh tb/vrd_tb.sv "$tree/tb/"
  cp design.json "$tree/"
  ln -s "$root/tests/cases" "$tree/tests/cases"
  sed -i "s/NUM_ENGINES = [0-9]*;/NUM_ENGINES = $count;/" "$tree/rtl/vrd_pkg.sv"
  if ! grep -q "NUM_ENGINES = $count;" "$tree/rtl/vrd_pkg.sv"; then
    echo "bench-engines: FAIL: the package's engine count could not be set to $count"
    return 1
  fi

  local last=$(( count - 1 ))
  local run
  for run in "+test=bist" "+test=bist_fault +sram_fault=g_engine[$last]"; do
    if bash "$tree/tb/run.sh" $run > "$tree/run.log" 2>&1; then
      local status
      status=$(grep -h 'BIST_STATUS [0-9a-f]*$' "$tree"/build/tb/sim/test=*.log | tail -n 1 | sed 's/.*BIST_STATUS/, BIST_STATUS/')
      echo "bench-engines: NUM_ENGINES $count, $run passed$status"
    else
      echo "bench-engines: NUM_ENGINES $count, $run FAILED"
      grep -E 'FAILED|ERROR' "$tree/run.log" | head -n 5 | sed 's/^/    /'
      failed=$(( failed + 1 ))
    fi
    mv "$tree/run.log" "$tree/run_$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_').log"
  done
  return $failed
}

# Run the engine counts side by side, and print each one's lines once all have ended
mkdir -p build/bench_engines
declare -A pids
for count in $counts; do
  echo "bench-engines: NUM_ENGINES $count in build/bench_engines/engines_$count"
  run_count "$count" > "build/bench_engines/engines_$count.log" 2>&1 &
  pids[$count]=$!
done
failed=0
for count in $counts; do
  wait "${pids[$count]}" || failed=$(( failed + 1 ))
  cat "build/bench_engines/engines_$count.log"
done

if [ $failed -ne 0 ]; then
  echo "bench-engines: FAIL: $failed engine counts failed"
  exit 1
fi
echo "bench-engines: PASS"
