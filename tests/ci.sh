#!/usr/bin/env bash
# NLF continuous integration

set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# Run sign-off into its own folder; its exit status is the verdict
signoff_step() {
  local out=$1
  shift
  signoff run signoff/nlf.toml --out "$out" "$@"
}

# Model and vectors
step model python3 -m pytest -q tests/test_model.py
# Regenerate the vectors and compare them with the committed ones
vectors() {
  rm -rf build/ci/cases
  python3 model/make_cases.py --output build/ci/cases && diff -r build/ci/cases tests/cases
}
step vectors vectors

# Function: lock, design, bench, coverage and mutants
step function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants

# Lane range ends (DR7)
step lanes bash tests/run_lanes.sh

# Flow through placement, then its checks
step place make place NUM_CORES=8
step floorplan make check_floorplan
step early signoff_step build/signoff/ci-early --early build/flow/nlf_placed.def

# Flow through detailed routing to the final views, then slack and routing
step final make final NUM_CORES=8
step layout signoff_step build/signoff/ci-layout --only slack,routing

# Equivalence of the final netlist with the RTL
step equiv make equiv NUM_CORES=8

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
