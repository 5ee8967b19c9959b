#!/usr/bin/env bash
# NLF testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

build=${NLF_BENCH_BUILD:-build/tb/bench}
budget=${NLF_BENCH_BUDGET:-40}
read -r -a defines <<< "${NLF_BENCH_DEFINES:-}"
period_ns=0.709

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=backpressure +seed=1"
    "+test=backpressure +seed=2"
    "+test=registers"
    "+test=resets"
    "+test=handshake"
    "+test=edges"
    "+test=framing"
    "+test=arith"
  )
fi

# collect sources, packages first
sources=()
for file in rtl/*_pkg.sv; do
  [ -e "$file" ] && sources+=("$file")
done
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv|rtl/nlf.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(rtl/nlf.sv)
for file in models/*.sv; do
  [ -e "$file" ] && sources+=("$file")
done
sources+=(tb/nlf_tb_pkg.sv tb/nlf_tb_csr_master.sv tb/nlf_tb_source.sv tb/nlf_tb_sink.sv tb/nlf_tb.sv)
define_options=()
for define in "${defines[@]}"; do
  define_options+=("-D$define")
done
stamp="${define_options[*]} ${sources[*]}"
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing source $file"
    exit 1
  fi
done

# build unless the binary is newer than every source
mkdir -p "$build/logs"
binary="$build/obj/nlf_tb"
stale=1
if [ -x "$binary" ] && [ -f "$build/sources.txt" ] && \
   [ "$(cat "$build/sources.txt")" = "$stamp" ] && \
   [ -z "$(find "${sources[@]}" -newer "$binary")" ]; then
  stale=0
fi
if [ $stale -eq 1 ]; then
  echo "run_bench: building in $build from ${#sources[@]} files, defines: ${defines[*]:-none}"
  start=$EPOCHREALTIME
  rm -f "$binary"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal "${define_options[@]}" \
         --top-module nlf_tb -Mdir "$build/obj" -o nlf_tb "${sources[@]}" \
         > "$build/logs/build.log" 2>&1; then
    grep -E '%Error' "$build/logs/build.log" | head -20
    echo "run_bench: build failed, see $build/logs/build.log"
    exit 1
  fi
  echo "$stamp" > "$build/sources.txt"
  echo "run_bench: built in $(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.0f", b - a }') s"
else
  echo "run_bench: $binary is up to date"
fi

# run each entry from the project root
extra=()
[ -n "${NLF_CASES:-}" ] && extra+=("+cases=$NLF_CASES")
[ -n "${NLF_BENCH_ERRORS:-}" ] && extra+=("+verilator+error+limit+$NLF_BENCH_ERRORS")
passed=0
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  read -r -a plusargs <<< "$entry"
  start=$EPOCHREALTIME
  "$binary" "${plusargs[@]}" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'run_bench: %-28s %s %6.1f s\n' "$name" "$verdict" "$seconds"
  grep -E '^FIGURE' "$log" | sed 's/^/run_bench:   /'
  if [ "$verdict" = FAIL ]; then
    grep -m 3 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/run_bench:   /'
  fi
done

printf 'run_bench: all runs took %.1f s, budget %s s\n' "$total" "$budget"
if awk -v a="$total" -v b="$budget" 'BEGIN { exit !(a > b) }'; then
  echo "run_bench: over the time budget"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
