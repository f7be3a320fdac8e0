#!/usr/bin/env bash
# Release run: every level from a clean checkout to GDS and its views, the sign-off command on each level at
# the release bars, and the project's own checks. Every step runs even after a failure, and the last line gives
# the tally.
#
# Steps that do not depend on each other run side by side, on pinned thread counts that together stay within
# the machine's 15 cores:
#   1. the slice flow (8 threads) beside the RTL-only checks (reset-x, bench-seeds, csr-reset);
#   2. the top flow (8 threads, 12 in detailed routing) beside the slice's sign-off (3 cores) and the slice's
#      own floorplan check;
#   3. the top's sign-off (SIGNOFF_TOP_CORES, 10 by default) beside the own checks on the final netlists, in two
#      groups side by side, each one step after the other (up to 3 threads a step).
# Each group's output goes to build/signoff_steps/GROUP.log and is printed when the group ends.
#
# SIGNOFF_STEPS below lists every step. Each step leaves its verdict in build/signoff_steps/NAME.result, and
# tests/signoff_tally.sh counts the verdicts against that list: a listed step without a verdict, and a verdict
# of a step not listed, count as failed. With SIGNOFF_STEP_STUB set, each step runs that command with its name
# in place of its own commands (the script's own test, make signoff-script-test).
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_STEPS=(
  reset-x bench-seeds csr-reset views-slice
  signoff-slice floorplan-check views-top
  design-checks scan-shift scan-capture bist-final floorplan-check-top flat-timing power-final signoff-top
)
SIGNOFF_SLICE_CORES=${SIGNOFF_SLICE_CORES:-3}
SIGNOFF_TOP_CORES=${SIGNOFF_TOP_CORES:-10}
SIGNOFF_STEP_STUB=${SIGNOFF_STEP_STUB:-}
STEPS=build/signoff_steps
rm -rf "$STEPS"
mkdir -p "$STEPS"

# Runs one step and leaves its verdict in $STEPS/NAME.
step() {
  local name=$1
  shift
  if [ -n "$SIGNOFF_STEP_STUB" ]; then
    set -- "$SIGNOFF_STEP_STUB" "$name"
  fi
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    echo PASS > "$STEPS/$name.result"
    echo "=== $name: PASS ($((SECONDS - started)) s)"
  else
    echo FAIL > "$STEPS/$name.result"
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

# Starts a group of steps (a shell function) in the background, its output to $STEPS/GROUP.log.
started_groups=()
group_bg() {
  local group=$1
  "$group" > "$STEPS/$group.log" 2>&1 &
  started_groups+=("$group:$!")
}

# Waits for every background group and prints its output.
group_wait() {
  local entry
  for entry in "${started_groups[@]}"; do
    wait "${entry#*:}"
    echo "--- output of ${entry%%:*}"
    cat "$STEPS/${entry%%:*}.log"
  done
  started_groups=()
}

rtl_checks() {
  step reset-x make --no-print-directory reset-x
  step bench-seeds make --no-print-directory bench-seeds
  step csr-reset make --no-print-directory csr-reset
}

slice_checks() {
  step signoff-slice signoff_step signoff/qsa_slice.toml --release -j "$SIGNOFF_SLICE_CORES" \
    --out build/signoff/qsa_slice
  step floorplan-check make --no-print-directory floorplan-check
}

# The two groups take about as long as each other (design and scan checks and BIST about 25 minutes; flat
# timing and power about 40), so the top's sign-off sets the group's length.
top_checks() {
  step design-checks make --no-print-directory design-checks
  step scan-shift make --no-print-directory scan-shift
  step scan-capture make --no-print-directory scan-capture
  step bist-final make --no-print-directory bist-final
}

top_timing_power() {
  step floorplan-check-top make --no-print-directory check-floorplan-top
  step flat-timing make --no-print-directory flat-timing
  step power-final make --no-print-directory power-final
}

# 1. Slice layout and views, with the RTL-only checks beside it
group_bg rtl_checks
step views-slice make --no-print-directory views-slice
group_wait

# 2. Top layout and views, with the slice's sign-off beside it
group_bg slice_checks
step views-top make --no-print-directory views-top
group_wait

# 3. The top's sign-off, with the own checks on the final netlists beside it
group_bg top_checks
group_bg top_timing_power
step signoff-top signoff_step signoff/qsa_top.toml --release -j "$SIGNOFF_TOP_CORES" --out build/signoff/qsa_top
group_wait

echo
bash tests/signoff_tally.sh "$STEPS" "${SIGNOFF_STEPS[@]}"
