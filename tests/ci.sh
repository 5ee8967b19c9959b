#!/usr/bin/env bash
# NLF continuous integration
#
# The flow takes 8 threads and the lane range and equivalence 4, beside the sign-off runs, whose
# tools choose their own thread counts. Set CI_FLOW_CORES and CI_CHECK_CORES lower on a shared machine.
#
# Failure class                     Step          Check that fails
# unconstrained endpoint            early         signoff constrained
# constraint that matches nothing   early         signoff sdc, exceptions
# illegal macro                     floorplan     check_floorplan macros
#                                   layout        signoff macros
# unconnected supply                floorplan     check_floorplan supplies
#                                   layout        signoff grid
# unrouted net                      layout        signoff routing
# router DRC violation              layout        signoff routing
#                                   route_drc     router report not empty
# negative slack not pending        layout        signoff slack
#
# tests/ci.sh STEP... runs only the named steps, on the build that is already there.
# tests/ci.sh --plant CASE [--build DIR] copies the project with one bad input from
# tests/cases/ci_bad/plant.py and passes only when the step that must catch it fails.

set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
flow_cores=${CI_FLOW_CORES:-8}
check_cores=${CI_CHECK_CORES:-4}
logs=build/ci
mkdir -p "$logs"

# Plant one bad input and run its step in the copy
if [ "${1:-}" = "--plant" ]; then
  case=${2:?usage: tests/ci.sh --plant CASE [--build DIR]}
  shift 2
  copy=build/ci_bad/$case
  python3 tests/cases/ci_bad/plant.py "$case" --copy "$copy" "$@" || exit 1
  step=$(python3 tests/cases/ci_bad/plant.py "$case" --step)
  echo "ci: plant $case: running step $step in $copy"
  if bash "$copy/tests/ci.sh" "$step"; then
    echo "ci: plant $case: step $step passed, so it misses the planted input"
    exit 1
  fi
  echo "ci: plant $case: step $step failed, as it must"
  exit 0
fi

# Run one step into its own log and record its outcome
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "ci: $name: started"
  if "$@" > "$log" 2>&1; then
    echo passed > "$logs/$name.status"
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    echo failed > "$logs/$name.status"
    # Print the failure in one write, so that lines of steps ending together do not interleave
    printf 'ci: %s: FAILED in %d s, last lines of %s:\n%s\n' "$name" $((SECONDS - start)) "$log" \
      "$(tail -n 20 "$log" | sed 's/^/    /')"
  fi
}

# Mark a step that could not run because an earlier one failed
blocked() {
  local name=$1 cause=$2
  echo "failed" > "$logs/$name.status"
  echo "not run: $cause failed" > "$logs/$name.log"
  echo "ci: $name: FAILED, not run because $cause failed"
}

ok() {
  [ "$(cat "$logs/$1.status" 2>/dev/null)" = passed ]
}

# Sign-off into its own folder; its exit status is the verdict
signoff_run() {
  local out=$1
  shift
  signoff run signoff/nlf.toml --out "$out" "$@"
}

# Regenerate the vectors and compare them with the committed ones
vectors() {
  rm -rf "$logs/cases"
  python3 model/make_cases.py --output "$logs/cases" && diff -r "$logs/cases" tests/cases --exclude ci_bad --exclude leakage \
    --exclude lef_compare --exclude spares --exclude csr_reset_cut
}

# Show the leakage report, the frozen-start digest check, the LEF check, the port gate check and the spare report
# failing on bad inputs
bad_inputs() {
  python3 tests/leakage/run_bad_inputs.py && python3 tests/layout_digest/run_bad_inputs.py \
    && python3 tests/lef_compare/run_bad_inputs.py && python3 tests/port_gate/run_bad_inputs.py \
    && python3 tests/spares/run_bad_inputs.py && make csr_reset_cut_bad
}

# Check that the router left an empty violation report
route_drc() {
  local report=build/flow/reports/asap7/nlf/base/5_route_drc.rpt
  if [ ! -f "$report" ]; then
    echo "route_drc: no router report $report"
    return 1
  fi
  local count
  count=$(grep -c 'violation type' "$report")
  if grep -q '[^[:space:]]' "$report"; then
    echo "route_drc: $report holds $count violations:"
    head -n 30 "$report"
    return 1
  fi
  echo "route_drc: $report is empty"
}

# Check the port buffers and the spare cells of the final DEF, with the spare report kept in the build folder
layout_checks() {
  make port_buffer_check && make spare_report SPARE_REPORT=build/ci/spares_nlf.rst
}

run_step() {
  case $1 in
    model) step model python3 -m pytest -q tests/test_model.py ;;
    vectors) step vectors vectors ;;
    function) step function signoff_run build/signoff/ci-function --only lock,design,bench,coverage,mutants ;;
    bench_p8) step bench_p8 signoff run signoff/nlf_p8.toml --only design,bench --out build/signoff/ci-p8-bench ;;
    lanes) step lanes env NUM_CORES="$check_cores" bash tests/run_lanes.sh ;;
    idle_run) step idle_run make idle_run ;;
    csr_reset_cut) step csr_reset_cut make csr_reset_cut ;;
    place) step place make place NUM_CORES="$flow_cores" ;;
    port_gate) step port_gate make port_gate_check ;;
    floorplan) step floorplan env PLACED_DEF=build/flow/nlf_placed.def openroad -no_init -exit flow/check_floorplan.tcl ;;
    early) step early signoff_run build/signoff/ci-early --early build/flow/nlf_placed.def ;;
    final) step final make final NUM_CORES="$flow_cores" ;;
    layout) step layout signoff_run build/signoff/ci-layout --only slack,routing,macros,grid ;;
    route_drc) step route_drc route_drc ;;
    layout_checks) step layout_checks layout_checks ;;
    equiv) step equiv make equiv NUM_CORES="$check_cores" ;;
    bad_inputs) step bad_inputs bad_inputs ;;
    *) echo "ci: unknown step $1"; return 1 ;;
  esac
}

function_lane() {
  run_step model
  run_step vectors
  run_step bad_inputs
  run_step lanes &
  run_step function
  wait
  run_step idle_run
  run_step csr_reset_cut
  run_step bench_p8
}

# The placed checks run beside detailed routing, and the final checks beside each other
flow_lane() {
  run_step place
  if ! ok place; then
    for name in port_gate floorplan early final layout_checks layout route_drc equiv; do blocked "$name" place; done
    return
  fi
  run_step port_gate &
  run_step floorplan &
  run_step early &
  run_step final
  wait
  if ! ok final; then
    for name in layout_checks layout route_drc equiv; do blocked "$name" final; done
    return
  fi
  run_step route_drc
  run_step layout_checks
  run_step layout &
  run_step equiv
  wait
}

start=$SECONDS
if [ $# -gt 0 ]; then
  names=("$@")
  for name in "${names[@]}"; do
    rm -f "$logs/$name.status"
    run_step "$name" || echo failed > "$logs/$name.status"
  done
else
  names=(model vectors bad_inputs function lanes idle_run csr_reset_cut bench_p8 place port_gate floorplan early final route_drc layout_checks layout equiv)
  for name in "${names[@]}"; do rm -f "$logs/$name.status"; done
  function_lane &
  flow_lane &
  wait
fi

# Summary
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  if ok "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "ci: $((SECONDS - start)) s, failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
