#!/usr/bin/env bash
# Tally of a release run's steps: tests/signoff_tally.sh DIR STEP...
#
# DIR holds one file NAME.result a step, which reads PASS or FAIL. Every STEP must have left PASS. A listed
# step without a verdict, a verdict other than PASS and a verdict of a step that is not listed each count as
# one failed step and are named. The last line gives the tally; the status is 0 only when every listed step
# passed and nothing else was found.
set -uo pipefail

if [ $# -lt 2 ] || [ ! -d "$1" ]; then
  echo "signoff_tally: usage: signoff_tally.sh DIR STEP... (DIR an existing folder)"
  echo "0 passed, 1 failed"
  exit 1
fi
dir=$1
shift

passed=0
failed=0
declare -A listed=()
for name in "$@"; do
  if [ -n "${listed[$name]:-}" ]; then
    echo "failed: $name is listed twice"
    failed=$((failed + 1))
    continue
  fi
  listed[$name]=1
  result=$dir/$name.result
  if [ ! -e "$result" ]; then
    echo "failed: $name left no verdict"
    failed=$((failed + 1))
  elif [ "$(cat "$result")" = PASS ]; then
    passed=$((passed + 1))
  else
    echo "failed: $name"
    failed=$((failed + 1))
  fi
done
for result in "$dir"/*.result; do
  [ -e "$result" ] || continue
  name=$(basename "$result" .result)
  if [ -z "${listed[$name]:-}" ]; then
    echo "failed: $name ran but is not a listed step"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq $# ]
