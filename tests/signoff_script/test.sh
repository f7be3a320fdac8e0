#!/usr/bin/env bash
# Own test of the release run's script (tests/signoff.sh) and its tally (tests/signoff_tally.sh).
#
# The tally is given folders of verdicts, good and bad. The script itself runs from a copy in a scratch folder
# with every step replaced by a stub (SIGNOFF_STEP_STUB), which passes, fails, or kills the step's group so that
# it leaves no verdict; a copy whose step list lacks a step it runs must fail too. Nothing of build/ is touched.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
misses=0

# expect NAME STATUS LAST_LINE [LINE...]: the case's output is in $scratch/out and its status in $status.
expect() {
  local name=$1 want_status=$2 want_last=$3
  shift 3
  local ok=1
  if [ "$want_status" = 0 ]; then
    [ "$status" -eq 0 ] || ok=0
  else
    [ "$status" -ne 0 ] || ok=0
  fi
  [ "$(tail -n 1 "$scratch/out")" = "$want_last" ] || ok=0
  local line
  for line in "$@"; do
    grep -qxF -- "$line" "$scratch/out" || ok=0
  done
  if [ $ok = 1 ]; then
    echo "ok   $name"
  else
    echo "MISS $name (status $status, want $([ "$want_status" = 0 ] && echo 0 || echo 'not 0'); output:)"
    sed 's/^/       /' "$scratch/out"
    misses=$((misses + 1))
  fi
}

# verdicts DIR NAME=VERDICT...: a fresh folder of verdicts; VERDICT 'empty' writes an empty file.
verdicts() {
  local dir=$1
  shift
  rm -rf "$dir"
  mkdir -p "$dir"
  local pair
  for pair in "$@"; do
    if [ "${pair#*=}" = empty ]; then
      : > "$dir/${pair%%=*}.result"
    else
      echo "${pair#*=}" > "$dir/${pair%%=*}.result"
    fi
  done
}

tally() {
  bash "$root/tests/signoff_tally.sh" "$@" > "$scratch/out" 2>&1
  status=$?
}

# Tally
v=$scratch/verdicts
verdicts "$v" a=PASS b=PASS c=PASS
tally "$v" a b c
expect "tally: every step passed" 0 "3 passed, 0 failed"
verdicts "$v" a=PASS b=FAIL c=PASS
tally "$v" a b c
expect "tally: a failed step" 1 "2 passed, 1 failed" "failed: b"
verdicts "$v" a=PASS b=PASS
tally "$v" a b c
expect "tally: a step without a verdict" 1 "2 passed, 1 failed" "failed: c left no verdict"
verdicts "$v" a=PASS b=PASS c=PASS d=PASS
tally "$v" a b c
expect "tally: a verdict of a step not listed" 1 "3 passed, 1 failed" "failed: d ran but is not a listed step"
verdicts "$v" a=PASS b=empty c=PASS
tally "$v" a b c
expect "tally: an empty verdict" 1 "2 passed, 1 failed" "failed: b"
verdicts "$v" a=PASS b=pass c=PASS
tally "$v" a b c
expect "tally: a verdict not spelt PASS" 1 "2 passed, 1 failed" "failed: b"
verdicts "$v" a=PASS b=PASS c=PASS
tally "$v" a b b c
expect "tally: a step listed twice" 1 "3 passed, 1 failed" "failed: b is listed twice"
tally "$scratch/nowhere" a b c
expect "tally: no folder of verdicts" 1 "0 passed, 1 failed"

# Script
# The stub logs each step's name; STUB_FAIL names a step that fails, STUB_KILL one that kills its group.
cat > "$scratch/stub" <<'STUB'
#!/usr/bin/env bash
echo "$1" >> "$STUB_LOG"
[ "$1" = "${STUB_KILL:-}" ] && kill -9 $PPID
[ "$1" != "${STUB_FAIL:-}" ]
STUB
chmod +x "$scratch/stub"

listed=$(sed -n '/^SIGNOFF_STEPS=(/,/^)/p' tests/signoff.sh | sed '1d;$d' | tr -s ' \n' '\n' | sed '/^$/d' | sort)
count=$(echo "$listed" | wc -l)

# script NAME EDIT [VAR=VALUE...]: runs a copy of the script with the stub in $scratch/NAME, after the sed
# expression EDIT (none if empty) has changed the copy.
script() {
  local copy=$scratch/$1 edit=$2
  shift 2
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp tests/signoff.sh tests/signoff_tally.sh "$copy/tests/"
  [ -z "$edit" ] || sed -i "$edit" "$copy/tests/signoff.sh"
  : > "$scratch/stub.log"
  (cd "$copy" && env "$@" STUB_LOG="$scratch/stub.log" SIGNOFF_STEP_STUB="$scratch/stub" \
    bash tests/signoff.sh) > "$scratch/out" 2>&1
  status=$?
}

script all_pass ""
expect "script: every step passes" 0 "$count passed, 0 failed"
if [ "$(sort "$scratch/stub.log")" = "$listed" ]; then
  echo "ok   script: each listed step ran once"
else
  echo "MISS script: the steps that ran differ from the list"
  diff <(echo "$listed") <(sort "$scratch/stub.log") | sed 's/^/       /'
  misses=$((misses + 1))
fi
script one_fails "" STUB_FAIL=bist-final
expect "script: a step fails" 1 "$((count - 1)) passed, 1 failed" "failed: bist-final"
script group_killed "" STUB_KILL=scan-shift
expect "script: a group dies in a step" 1 "$((count - 3)) passed, 3 failed" \
  "failed: scan-shift left no verdict" "failed: scan-capture left no verdict" "failed: bist-final left no verdict"
script unlisted '/^SIGNOFF_STEPS=(/,/^)/s/ csr-reset//'
expect "script: a step that runs but is not listed" 1 "$((count - 1)) passed, 1 failed" \
  "failed: csr-reset ran but is not a listed step"

echo
if [ "$misses" -eq 0 ]; then
  echo "SIGNOFF SCRIPT TEST PASS"
else
  echo "SIGNOFF SCRIPT TEST FAIL: $misses case(s) missed"
  exit 1
fi
