#!/usr/bin/env bash
# Planted faults for the directed test, each made by sed in a fresh copy of rtl/
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${DIRECTED_BUILD:-build/directed}
root=$build/mutants
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# name, file, sed expression
mutants=(
  "filled_reset|rtl/top/qsa_reorder_buffer.sv|s/lane_filled <= rst_n ? take\[3:1\] : '1;/lane_filled <= rst_n ? take[3:1] : '0;/"
  "disabled_carry|rtl/top/qsa_release.sv|s/if (!rst_n || disabled_low\[4\]) begin/if (!rst_n || (disabled_low[4] \&\& disabled_count != 3'd4)) begin/"
  "head_lanes|rtl/top/qsa_verdict_fifo.sv|s/(head_load && (next_filled\[k\] || head_filled\[k\]))/(head_load \&\& next_filled[k])/"
  "released_high|rtl/top/qsa_release.sv|s/cnt_released\[31:4\] <= rst_n ? cnt_released\[31:4\] + 28'd1 : '0;/cnt_released[31:4] <= rst_n ? cnt_released[31:4] : '0;/"
  "route_enable|rtl/top/qsa_release.sv|s/route_slice_update\[s\] = !rst_n || (|route_count\[8\*s +: 8\]);/route_slice_update[s] = !rst_n;/"
)

rm -rf "$root"
mkdir -p "$root"
summary=$root/summary.txt
printf '%-15s %-8s %s\n' mutant result "first failure" > "$summary"
survivors=0

for mutant in "${mutants[@]}"; do
  IFS='|' read -r name file expression <<< "$mutant"
  dir=$root/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  sed -i "$expression" "$dir/$file"

  # The fault must change exactly one line, or the run would test the unchanged design.
  changed=$(diff "$file" "$dir/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    printf '%-15s %-8s %s\n' "$name" error "sed changed $changed lines of $file" | tee -a "$summary"
    survivors=$((survivors + 1))
    continue
  fi
  diff "$file" "$dir/$file" > "$dir/fault.diff"

  mutant_files=$(sed "s#rtl/#$dir/rtl/#g" <<< "$files")
  make --no-print-directory -f tests/directed/directed.mk directed DIRECTED_RTL="$mutant_files" \
    DIRECTED_BUILD="$dir" DIRECTED_ASSERTIONS=off > "$dir/run.log" 2>&1
  status=$?

  # Only a failure of the simulation counts, never one of the build.
  first=$(grep -h -m 1 'DIRECTED FAIL' "$dir"/seed_*.log 2>/dev/null | head -n 1)
  if [ "$status" -ne 0 ] && [ -n "$first" ]; then
    seeds=$(grep -c 'fail, exit' "$dir/run.log")
    printf '%-15s %-8s %s\n' "$name" caught "$seeds seeds, $first" | tee -a "$summary"
  elif [ "$status" -ne 0 ]; then
    printf '%-15s %-8s %s\n' "$name" error "no simulation failure, see $dir/run.log" | tee -a "$summary"
    survivors=$((survivors + 1))
  else
    printf '%-15s %-8s %s\n' "$name" survived "every seed passes" | tee -a "$summary"
    survivors=$((survivors + 1))
  fi
done

echo "directed-mutants: $survivors of ${#mutants[@]} not caught (summary in $summary)"
[ "$survivors" -eq 0 ]
