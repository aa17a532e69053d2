#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and closes with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}


step lock signoff lock
step model_test python3 model/test_model.py
step slice_function signoff run signoff/sgu_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/so_slice_function
step top_function signoff run signoff/sgu_top.toml --only lock,design,bench,mutants,coverage --out build/ci/so_top_function
step slice_window32 make bench-window32
step slice_window32_fails make bench-window32-bad
step slice_place make slice-place
step slice_floorplan_check make slice-check-floorplan
step slice_floorplan_check_fails make slice-check-floorplan-bad
step eco_accept_fails make eco-accept-bad
step slice_early make slice-early
step top_early make top-early

echo "CI: ${#failures[@]} step(s) failed${failures:+: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
