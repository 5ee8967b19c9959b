#!/usr/bin/env bash
# Interface figures: each case of the measurement bench at each lane count, a log each
# The bench prints events with their core_clk edge numbers; the figures of the interface document and the
# specification's Enable 0 section are read from these logs (run r56).

set -u
cd "$(dirname "$0")/../.."

build=${INTERFACE_FIGURES_BUILD:-build/tests/interface_figures}
if [ -z "${SIM_RUN:-}" ]; then
  echo "interface_figures: SIM_RUN is not set; run it through make interface_figures"
  exit 1
fi
sources=(rtl/nlf_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(models/*.sv tests/interface_figures/interface_figures_tb.sv)

mkdir -p "$build"
status=0
run() {
  local name=$1 p=$2 log="$build/${1}_p$2.log"
  echo "interface_figures: case $name at P = $p, log $log"
  # shellcheck disable=SC2086
  if ! timeout 900 $SIM_RUN interface_figures_tb -DNLF_LANES=$p "${sources[@]}" +case=$name > "$log" 2>&1 \
      || ! grep -q '^figures: done' "$log"; then
    echo "interface_figures: case $name at P = $p did not finish"
    tail -5 "$log"
    status=1
  fi
}
for p in 5 8 10; do
  for name in rates status regs; do run $name $p; done
done
run sleep 5
for p in 4 5 6 7 8 9 10; do run copy $p; done
exit $status
