#!/usr/bin/env bash
# Continuous integration steps
# Two lanes run side by side: the sign-off of sources and benches (6 threads) and the partition's flow with its
# checks (8 threads), which share no file. Each lane runs its steps in order and goes on after a failed step.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
results=$logs/results.txt
: >"$results"

# Run one step, log it, and write its outcome to the results file
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $name" >>"$results"
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "fail $name" >>"$results"
    echo "ci: $name FAILED ($((SECONDS - start)) s); last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Lane 1: reference model, then sign-off of sources, bench, coverage and mutants at each level
sources() {
  step model python3 -m pytest -p no:cacheprovider -q tests/test_model.py tests/test_scan_exclusion.py
  step signoff_pipe_bench signoff run signoff/flu_pipe.toml --only lock,design,bench,coverage -j 6 \
    --out "$logs/signoff_pipe_bench"
  step signoff_top_bench signoff run signoff/flu_top.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out "$logs/signoff_top_bench"
}

# Lane 2: the partition's flow through global placement with its checks, the flow's checks on bad inputs, and the
# constraints and taps before routing at every level
flow() {
  step flow_pipe make ci-pipe
  step floorplan_pipe make check-floorplan-pipe
  step flow_checks_bad make ci-pipe-bad
  step floorplan_bad make check-floorplan-bad
  step early_pipe make early-pipe
  step early_top make early-top ABSTRACT_STAGE=3_place
}

sources &
lane1=$!
flow &
lane2=$!
wait "$lane1" "$lane2"

# Every step must have written its outcome
expected=9
passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
failures=$(sed -n 's/^fail //p' "$results" | tr '\n' ' ')
echo "ci: failed steps: ${failures:-none}"
echo "ci: $passed passed, $failed failed"
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) of $expected steps wrote an outcome"
  exit 1
fi
test "$failed" -eq 0
