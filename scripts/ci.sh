#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one step, log it, and count the outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s); last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Reference model
step model python3 -m pytest -p no:cacheprovider -q tests/test_model.py tests/test_scan_exclusion.py

# Sign-off of sources, bench, coverage and mutants at each level
step signoff_pipe_bench signoff run signoff/flu_pipe.toml --only lock,design,bench,coverage -j 8 --out "$logs/signoff_pipe_bench"
step signoff_top_bench signoff run signoff/flu_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$logs/signoff_top_bench"

# Flow through global placement of the partition, with its checks
step flow_pipe make ci-pipe

# Placed partition against the floorplan and scan targets
step floorplan_pipe make check-floorplan-pipe

# The flow's own checks must fail on bad inputs
step flow_checks_bad make ci-pipe-bad
step floorplan_bad make check-floorplan-bad

# Constraints and taps before routing, at every level
step early_pipe make early-pipe
step early_top make early-top ABSTRACT_STAGE=3_place

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
