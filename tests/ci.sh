#!/usr/bin/env bash
# Continuous-integration steps; each is run and counted, and the last line gives the tally.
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

# A sign-off run passes here only with SIGNOFF PARTIAL or OPEN on its last line.
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PARTIAL"* || "$verdict" == "SIGNOFF OPEN"* || "$verdict" == "SIGNOFF PASS"* ]]
}

# Sources, bench, coverage and mutants
step slice-function signoff_step signoff/qsa_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_slice
step top-function signoff_step signoff/qsa_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top
step bench-depth make --no-print-directory bench-depth

# Own quick checks
step model-selftest make --no-print-directory model-selftest
step reset-x make --no-print-directory reset-x
step directed make --no-print-directory directed
step csr-reset make --no-print-directory csr-reset
step signoff-script-test make --no-print-directory signoff-script-test

# Slice through placement, its floorplan and scan targets, constraints before routing
step place-slice make --no-print-directory place-slice
step floorplan-check make --no-print-directory floorplan-check
step early-slice make --no-print-directory early-slice

# Top synthesis against early slice views, and its constraints
step views make --no-print-directory views-slice VIEW_SOURCE=3_place
step early-top make --no-print-directory early-top

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
