#!/usr/bin/env bash
# The register-port reset test on its bad input: the register port whose port registers load the pins in every
# cycle. Passes only if the test fails there on THRESH1 at every lane count, and not for want of a build or run.

set -u
cd "$(dirname "$0")/../.."

build=${CSR_RESET_CUT_BUILD:-build/tests/csr_reset_cut}_bad
lanes=${CSR_RESET_CUT_LANES:-5 8 10}
output=$(CSR_PORT_MODULE=tests/cases/csr_reset_cut/nlf_csr_port_unheld.sv CSR_RESET_CUT_BUILD="$build" \
  CSR_RESET_CUT_LANES="$lanes" bash tests/csr_reset_cut/run_csr_reset_cut.sh)
code=$?
echo "$output" | grep -E 'trials|^CSR RESET CUT'
status=0
[ $code -ne 0 ] || { echo "csr_reset_cut_bad: the test passed on the bad input"; status=1; }
for p in $lanes; do
  log="$build/p$p/sim.log"
  if ! grep -q '^csr_reset_cut: FAIL .*: THRESH1 ' "$log" 2>/dev/null; then
    echo "csr_reset_cut_bad: P = $p shows no THRESH1 written by a cut access ($log)"
    status=1
  fi
  if ! grep -q '^csr_reset_cut: [0-9]* trials, [1-9][0-9]* failed$' "$log" 2>/dev/null; then
    echo "csr_reset_cut_bad: P = $p did not run its trials to the end ($log)"
    status=1
  fi
done
if [ $status -eq 0 ]; then echo "CSR RESET CUT BAD INPUT PASS: the test fails on the unheld register port"
else echo "CSR RESET CUT BAD INPUT FAIL"; fi
exit $status
