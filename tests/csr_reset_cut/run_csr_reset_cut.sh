#!/usr/bin/env bash
# Register-port reset that cuts an open request, at each lane count given, in the simulator
# CSR_PORT_MODULE replaces rtl/nlf_csr_port.sv, for the bad input. Exit 0 only if every lane count passes.

set -u
cd "$(dirname "$0")/../.."

build=${CSR_RESET_CUT_BUILD:-build/tests/csr_reset_cut}
lanes=${CSR_RESET_CUT_LANES:-5 8 10}
port_module=${CSR_PORT_MODULE:-rtl/nlf_csr_port.sv}
if [ -z "${SIM_RUN:-}" ]; then
  echo "csr_reset_cut: SIM_RUN is not set; run it through make csr_reset_cut"
  echo "CSR RESET CUT FAIL"
  exit 1
fi
if [ ! -f "$port_module" ]; then
  echo "csr_reset_cut: no register-port module $port_module"
  echo "CSR RESET CUT FAIL"
  exit 1
fi

# sources, package first, with the register port taken from port_module
sources=(rtl/nlf_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    rtl/nlf_csr_port.sv) sources+=("$port_module") ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(models/*.sv tests/csr_reset_cut/csr_reset_cut_tb.sv)

status=0
for p in $lanes; do
  run_dir="$build/p$p"
  mkdir -p "$run_dir"
  log="$run_dir/sim.log"
  echo "csr_reset_cut: P = $p, register port $port_module, log $log"
  # shellcheck disable=SC2086
  timeout 600 $SIM_RUN csr_reset_cut_tb -DNLF_LANES=$p "${sources[@]}" +seed=$p > "$log" 2>&1
  code=$?
  grep -E '^csr_reset_cut:' "$log" | head -12 | sed 's/^/  /'
  if [ $code -eq 0 ] && grep -q '^CSR RESET CUT PASS$' "$log" && ! grep -q '^CSR RESET CUT FAIL$' "$log"; then
    echo "csr_reset_cut: P = $p passed"
  else
    echo "csr_reset_cut: P = $p failed (exit $code)"
    tail -5 "$log" | sed 's/^/    /'
    status=1
  fi
done
if [ $status -eq 0 ]; then echo "CSR RESET CUT PASS"; else echo "CSR RESET CUT FAIL"; fi
exit $status
