#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# Pin one thread count for the layout stages, since a layout repeats only at a fixed count
JOBS="${JOBS:-8}"
SIDE_JOBS="${SIDE_JOBS:-4}"
export NUM_THREADS="$JOBS"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()
running=()

# Count one finished step
# A step whose name stands as a key in signoff/pending is a listed miss, not a failure.
count() {
  local name="$1" status="$2" seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $seconds s"
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    passed=$((passed + 1))
    echo "=== ci: $name failed as listed in signoff/pending, in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $seconds s"
  fi
}

# Run one step in the foreground
step() {
  local name="$1"
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  "$@"
  count "$name" $? $((SECONDS - start))
}

# Start one step in the background, its output in its own log
start() {
  local name="$1"
  shift
  echo "=== ci: $name started in the background (log $LOG_DIR/$name.log)"
  (
    begin=$SECONDS
    "$@" >"$LOG_DIR/$name.log" 2>&1
    echo "$? $((SECONDS - begin))" >"$LOG_DIR/$name.status"
  ) &
  running+=("$name:$!")
}

# Wait for every background step and show its log
collect() {
  local entry name
  for entry in "${running[@]}"; do
    name="${entry%%:*}"
    wait "${entry##*:}"
    echo "=== ci: $name"
    cat "$LOG_DIR/$name.log"
    if [ -s "$LOG_DIR/$name.status" ]; then
      read -r status seconds <"$LOG_DIR/$name.status"
    else
      status=1
      seconds=0
    fi
    count "$name" "$status" "$seconds"
  done
  running=()
}

# Pick the last layout stage that the flow has
flow_target=place
for target in final route cts; do
  if make -n "$target" >/dev/null 2>&1; then
    flow_target=$target
    break
  fi
done

# Model, bench, coverage and mutants beside the flow
step grade-files make grade-files-check
start model python3 -m pytest -q model
start function signoff run signoff/csic.toml --only lock,design,bench,coverage,mutants -j "$SIDE_JOBS" \
  --out build/signoff/ci-function
start function-fast signoff run signoff/csic_fast.toml --only design,bench -j 2 --out build/signoff/ci-function-fast
step flow make "$flow_target"

# Checks of the base grade's layout beside the fast grade's flow
# Only steps that build nothing run beside others, since two make calls on one build
# folder would rewrite the same stage stamps. The fast grade's flow only reads the base
# grade's netlist.
if [ "$flow_target" != place ]; then
  start layout make layout-signoff
fi
start flow-fast make GRADE=csic_fast "$flow_target"
step floorplan make check-floorplan
step index-assertions make index-assertions
step access-record make access-record
step early make early
step equivalence make equivalence
for check in reset-check scan-check stall-slack broadcast-check slvt-check util-check skew-check; do
  step "$check" make "$check"
done
collect

# The fast grade's layout
step floorplan-fast make GRADE=csic_fast check-floorplan
step early-fast make GRADE=csic_fast early
step equivalence-fast make GRADE=csic_fast equivalence
for check in scan-check stall-slack broadcast-check slvt-check util-check skew-check; do
  step "$check-fast" make GRADE=csic_fast "$check"
done

echo "ci: flow reached $flow_target"
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
