#!/usr/bin/env bash
# Loader sleep test with CTRL.run set, in Verilator

set -u
cd "$(dirname "$0")/../.."

build=${IDLE_RUN_BUILD:-build/tests/idle_run}
read -r -a defines <<< "${IDLE_RUN_DEFINES:-}"

# collect sources, packages first
sources=(rtl/nlf_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv|rtl/nlf.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(rtl/nlf.sv models/*.sv)
sources+=(tb/nlf_tb_pkg.sv tb/nlf_tb_csr_master.sv tb/nlf_tb_source.sv tb/nlf_tb_sink.sv tests/idle_run/idle_run_tb.sv)
define_options=()
for define in "${defines[@]}"; do
  define_options+=("-D$define")
done

# build
mkdir -p "$build"
echo "idle_run: building in $build from ${#sources[@]} files, defines: ${defines[*]:-none}"
rm -rf "$build/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal "${define_options[@]}" \
       --top-module idle_run_tb -Mdir "$build/obj" -o idle_run_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "idle_run: build failed, see $build/build.log"
  echo "IDLE RUN FAIL"
  exit 1
fi

# run and judge by the last line
echo "idle_run: running"
"$build/obj/idle_run_tb" +verilator+error+limit+100 "$@" > "$build/run.log" 2>&1
grep -E '^(idle_run|FIGURE|BENCH)' "$build/run.log"
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$build/run.log"; then
  echo "IDLE RUN PASS"
  exit 0
fi
grep -m 5 -E '%Error' "$build/run.log"
echo "IDLE RUN FAIL"
exit 1
