#!/usr/bin/env bash
# Hand-off views of one level: each exists and reads back in the tool that uses it. The last line gives the verdict.
set -uo pipefail
cd "$(dirname "$0")/../.."

design=$VIEWS_DESIGN
views=$VIEWS_DIR
out=$VIEWS_CHECK_OUT
corners="slow typical fast"
modes="func shift bist"
failures=0
mkdir -p "$out"
rm -f "$out"/*.log "$out/$design.pins" "$out/$design.size"

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# Files
# Early views, from the placed slice or its clock tree, have LEF and Liberty alone.
files=("$design.lef")
for corner in $corners; do
  files+=("${design}_$corner.lib")
done
if [ "$VIEWS_SOURCE" = 6_final ]; then
  files+=("$design.gds" "$design.v" "$design.spef")
  for mode in $modes; do
    files+=("${design}_$mode.sdc")
  done
else
  echo "NOTE early views from $VIEWS_SOURCE: no GDS, netlist, SPEF or SDC is written, so none is checked"
fi
for file in "${files[@]}"; do
  if [ ! -s "$views/$file" ]; then
    fail "$file is missing or empty in $views"
  fi
done

# Tool sessions
# A step passes on its exit status with PASS lines alone; a crash or a session that prints no verdict fails.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|NOTE) ' "$log"
  if [ "$status" -ne 0 ] || ! grep -q '^PASS ' "$log" || grep -q '^FAIL ' "$log"; then
    fail "$name: exit status $status (see $log)"
  fi
}

export VIEWS_DESIGN VIEWS_DIR VIEWS_CHECK_OUT

step lef "$OPENROAD" -no_init -no_splash -threads 1 -exit tests/views/views_abstract.tcl

for corner in $corners; do
  VIEWS_STEP=liberty VIEWS_CORNER=$corner \
    step "liberty_$corner" "$STA" -no_init -no_splash -threads 1 -exit tests/views/views_timing.tcl
done

if [ "$VIEWS_SOURCE" = 6_final ]; then
  step gds "$PYTHON_EXE" tests/views/views_gds.py

  # Every mode's SDC at the slow corner, and the netlist with its SPEF at the other two
  sessions="slow:func slow:shift slow:bist typical:func fast:func"
  for session in $sessions; do
    corner=${session%%:*}
    mode=${session##*:}
    libs_name=VIEWS_LIBS_$corner
    VIEWS_STEP=netlist VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_LIBS=${!libs_name} \
      step "netlist_${corner}_$mode" "$STA" -no_init -no_splash -threads "$VIEWS_THREADS" -exit tests/views/views_timing.tcl
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "VIEWS CHECK FAIL $design: $failures failures"
  exit 1
fi
echo "VIEWS CHECK PASS $design"
