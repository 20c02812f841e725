#!/usr/bin/env bash
# Place and route on the committed seed and three others, side by side, one core each
#   flow/pnr_seeds.sh SPEED
set -uo pipefail
cd "$(dirname "$0")/.."

speed=${1:-8}
# seed 5 is the committed one, because it was the first of eight to route (see runs/)
committed=5
seeds="$committed 1 2 3"
build=${BUILD:-build}

for seed in $seeds; do
  bash flow/pnr.sh --speed "$speed" --seed "$seed" --out "$build/pnr_g${speed}_s${seed}" \
    > "$build/pnr_g${speed}_s${seed}.out" 2>&1 &
done
wait

# one line per seed; a run without a readable summary counts as failed
met=0
printf "%-6s %s\n" seed result
for seed in $seeds; do
  summary="$build/pnr_g${speed}_s${seed}/summary.txt"
  result=$(grep -E "^timing:|pnr_report: FAIL" "$summary" 2>/dev/null | tail -n 1)
  printf "%-6s %s\n" "$seed" "${result:-no summary}"
  case "$result" in
    "timing: all clocks met") met=$((met + 1)) ;;
  esac
done
echo "grade $speed: $met of 4 seeds met every clock and hold"
# the committed seed must meet, and at least one of the other three
grep -q "^timing: all clocks met$" "$build/pnr_g${speed}_s${committed}/summary.txt" 2>/dev/null && [ "$met" -ge 2 ]
