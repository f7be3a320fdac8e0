#!/usr/bin/env bash
# Release run: every level from a clean checkout to GDS and its views, the sign-off command on each level, then the
# project's own checks. Every step runs even after a failure, and the last line gives the tally.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# Only SIGNOFF PASS on the last line counts.
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* ]]
}

# Layout
step views make --no-print-directory views

# Sign-off command
step signoff-slice signoff_step signoff/qsa_slice.toml --out build/signoff/qsa_slice
step signoff-top signoff_step signoff/qsa_top.toml --out build/signoff/qsa_top

# Own checks
step floorplan-check make --no-print-directory floorplan-check
step floorplan-check-top make --no-print-directory check-floorplan-top
step design-checks make --no-print-directory design-checks
step reset-x make --no-print-directory reset-x
step scan-shift make --no-print-directory scan-shift
step scan-capture make --no-print-directory scan-capture
step bist-final make --no-print-directory bist-final
step bench-seeds make --no-print-directory bench-seeds
step flat-timing make --no-print-directory flat-timing
step power-final make --no-print-directory power-final

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
