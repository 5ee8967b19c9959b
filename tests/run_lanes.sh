#!/usr/bin/env bash
# NLF smoke runs at the ends of the lane range

set -u
cd "$(dirname "$0")/.."

status=0
for lanes in 4 10; do
  build=build/tb/lanes_$lanes
  mkdir -p "$build"

  echo "run_lanes: P = $lanes"
  NLF_BENCH_BUILD=$build NLF_BENCH_DEFINES="NLF_LANES=$lanes" NLF_BENCH_BUDGET=1000 \
    tests/run_bench.sh "+test=smoke" | sed 's/^/  /'
  log="$build/logs/test=smoke.log"

  # the ID register must report the copy's lane count
  if ! grep -q "ID 0x4e4c01$(printf '%02x' "$lanes")" "$log" 2>/dev/null; then
    echo "run_lanes: P = $lanes: the ID register does not report $lanes lanes"
    status=1
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "run_lanes: P = $lanes: smoke run failed"
    status=1
  else
    echo "run_lanes: P = $lanes: smoke run passed"
  fi
done

if [ $status -eq 0 ]; then
  echo "run_lanes: both lane counts pass"
else
  echo "run_lanes: FAIL"
fi
exit $status
