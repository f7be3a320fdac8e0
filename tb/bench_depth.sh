#!/usr/bin/env bash
# qsa_top bench at other accepted ingress depths, each run under several seeds
set -uo pipefail
cd "$(dirname "$0")/.."

depths=${BENCH_DEPTHS:-4 8}
seeds=${BENCH_SEEDS:-1 2 3}
runs=${BENCH_RUNS:-full_load peak idle_latency}
jobs=${BENCH_JOBS:-3}
out=${BENCH_DEPTH_BUILD:-build/bench_depth}

for tool in verilator python3 timeout git; do
  command -v "$tool" >/dev/null 2>&1 || { echo "bench-depth: missing tool $tool"; exit 1; }
done

# design files and core period
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
case " $files " in
  *" rtl/qsa_pkg.sv "*) ;;
  *) echo "bench-depth: design.json does not list rtl/qsa_pkg.sv"; exit 1 ;;
esac

# bench goals of the limits, one "figure min max" line each
goals=$(python3 -c '
import tomllib
limits = tomllib.load(open("signoff/qsa_top.limits.toml", "rb"))
for goal in limits.get("goal", []):
    if goal["figure"].startswith("bench_"):
        print(goal["figure"][6:], goal.get("min", "-"), goal.get("max", "-"))') || exit 1
for figure in entries_per_cycle idle_latency_cycles; do
  grep -q "^$figure " <<< "$goals" || { echo "bench-depth: no bench_$figure goal in signoff/qsa_top.limits.toml"; exit 1; }
done

mkdir -p "$out"
summary=$out/summary.txt
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- rtl tb design.json || commit="$commit with local changes"
{
  echo "qsa_top bench at INGRESS_DEPTH $depths, seeds $seeds, commit $commit"
  printf '%-6s %-13s %-5s %-7s %s\n' depth run seed result figures
} > "$summary"

passed=0
failed=0

record() {
  printf '%-6s %-13s %-5s %-7s %s\n' "$1" "$2" "$3" "$4" "$5" | tee -a "$summary"
  if [ "$4" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

for depth in $depths; do
  if ! [[ $depth =~ ^[1-9][0-9]*$ ]]; then
    record "$depth" build - fail "depth is not a whole number"
    continue
  fi
  dir=$out/depth_$depth
  rm -rf "$dir"
  mkdir -p "$dir"

  # The package is copied with INGRESS_DEPTH replaced, so the RTL itself stays at its planned depth.
  sed -E "s/^(  localparam int INGRESS_DEPTH = )[0-9]+;$/\1$depth;/" rtl/qsa_pkg.sv > "$dir/qsa_pkg.sv"
  if [ "$(diff rtl/qsa_pkg.sv "$dir/qsa_pkg.sv" | grep -c '^>')" -gt 1 ] \
     || [ "$(grep -c "^  localparam int INGRESS_DEPTH = $depth;$" "$dir/qsa_pkg.sv")" -ne 1 ]; then
    record "$depth" build - fail "INGRESS_DEPTH not found once in rtl/qsa_pkg.sv"
    continue
  fi
  depth_files=${files/rtl\/qsa_pkg.sv/$dir/qsa_pkg.sv}

  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-initial unique --x-assign unique -j "$jobs" --top-module qsa_tb --Mdir "$dir/obj" -o bench \
       tb/models/icg_asap7.sv tb/models/fakeram_256x64.sv $depth_files $bench_files > "$dir/build.log" 2>&1; then
    record "$depth" build - fail "verilator failed, see $dir/build.log"
    continue
  fi

  for run in $runs; do
    required=
    case $run in
      full_load) required=entries_per_cycle ;;
      idle_latency) required=idle_latency_cycles ;;
    esac

    for seed in $seeds; do
      log=$dir/$run.seed_$seed.log
      timeout 300 "$dir/obj/bench" +verilator+seed+"$seed" +test="$run" +period_ns="$period_ns" > "$log" 2>&1
      status=$?

      if [ "$status" -ne 0 ] || [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ] \
         || grep -qE 'BENCH FAIL|%Error' "$log"; then
        record "$depth" "$run" "$seed" fail "exit $status, $(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || echo 'no BENCH PASS')"
        continue
      fi

      # figures against their goals
      result=pass
      figures=
      while read -r figure minimum maximum; do
        values=$(sed -n "s/^FIGURE $figure \([-0-9.]*\)$/\1/p" "$log")
        count=$(grep -c . <<< "$values")
        if [ "$count" -eq 0 ] && [ "$figure" != "$required" ]; then
          continue
        fi
        if [ "$count" -ne 1 ]; then
          result=fail
          figures="$figures $figure printed $count times;"
          continue
        fi
        if ! awk -v value="$values" -v low="$minimum" -v high="$maximum" \
             'BEGIN { exit !((low == "-" || value >= low) && (high == "-" || value <= high)) }'; then
          result=fail
          figures="$figures $figure $values outside [$minimum, $maximum];"
        else
          figures="$figures $figure $values;"
        fi
      done <<< "$goals"

      # peak rates, of which the equal-timestamp windows are checked by the bench
      figures="$figures$(awk '
        /^peak: duplicates/ { text = text " one bank " $(NF - 8) ";" }
        /^peak: slices.*equal timestamps/ { if (equal == "" || $(NF - 3) < equal) equal = $(NF - 3) }
        /^peak: slices.*in pairs/ { if (pairs == "" || $(NF - 3) < pairs) pairs = $(NF - 3) }
        END {
          if (equal != "") text = text " two slices lowest " equal " (equal timestamps), " pairs " (slots in pairs)"
          printf "%s", text
        }' "$log")"
      figures=${figures# }
      record "$depth" "$run" "$seed" "$result" "${figures%;}"
    done
  done
done

echo "bench-depth: $passed passed, $failed failed (summary in $summary)" | tee -a "$summary"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
