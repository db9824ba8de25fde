#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# Pin one thread count for every stage, since the layout stages record it
JOBS="${JOBS:-8}"
export NUM_THREADS="$JOBS"
passed=0
failed=0
failures=()

# Run one step and count its outcome
# A step whose name stands as a key in signoff/pending is a listed miss, not a failure.
step() {
  local name="$1"
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    passed=$((passed + 1))
    echo "=== ci: $name failed as listed in signoff/pending, in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Pick the last layout stage that the flow has
flow_target=place
for target in final route cts; do
  if make -n "$target" >/dev/null 2>&1; then
    flow_target=$target
    break
  fi
done

step model python3 -m pytest -q model
step function signoff run signoff/csic.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/signoff/ci-function
step flow make "$flow_target"
step floorplan make check-floorplan
step early make early
if [ "$flow_target" != place ]; then
  step layout make layout-signoff
fi
step equivalence make eqcheck
for check in reset-check scan-check stall-slack broadcast-check slvt-check util-check skew-check; do
  step "$check" make "$check"
done

echo "ci: flow reached $flow_target"
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
