#!/usr/bin/env bash
# BIST runs at other engine counts

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
counts=${ENGINE_COUNTS:-3 4}
failed=0

for count in $counts; do
  tree=build/bench_engines/engines_$count
  echo "bench-engines: NUM_ENGINES $count in $tree"

  # Copy the sources with the engine count changed, as synthesis of other counts does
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
    exit 1
  fi

  # Run BIST, and BIST with a stuck cell in the last engine's survivor memory
  last=$(( count - 1 ))
  for run in "+test=bist" "+test=bist_fault +sram_fault=g_engine[$last]"; do
    if bash "$tree/tb/run.sh" $run > "$tree/run.log" 2>&1; then
      status=$(grep -h 'BIST_STATUS [0-9a-f]*$' "$tree"/build/tb/sim/test=*.log | tail -n 1 | sed 's/.*BIST_STATUS/, BIST_STATUS/')
      echo "bench-engines: NUM_ENGINES $count, $run passed$status"
    else
      echo "bench-engines: NUM_ENGINES $count, $run FAILED"
      grep -E 'FAILED|ERROR' "$tree/run.log" | head -n 5 | sed 's/^/    /'
      failed=$(( failed + 1 ))
    fi
    mv "$tree/run.log" "$tree/run_$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_').log"
  done
done

if [ $failed -ne 0 ]; then
  echo "bench-engines: FAIL: $failed runs failed"
  exit 1
fi
echo "bench-engines: PASS"
