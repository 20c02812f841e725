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
  rm -f "$build/pnr_g${speed}_s${seed}.status"
  ( bash flow/pnr.sh --speed "$speed" --seed "$seed" --out "$build/pnr_g${speed}_s${seed}" \
      > "$build/pnr_g${speed}_s${seed}.out" 2>&1
    echo $? > "$build/pnr_g${speed}_s${seed}.status" ) &
done
wait

# A seed is met only when flow/pnr.sh passed, which takes every clock, hold,
# the crossing check and the pack, its summary says so, and the bitstream is there.
met=0
committed_met=0
printf "%-6s %-6s %-10s %s\n" seed exit bitstream timing
for seed in $seeds; do
  out="$build/pnr_g${speed}_s${seed}"
  status=$(cat "$build/pnr_g${speed}_s${seed}.status" 2>/dev/null)
  timing=$(grep -E "^timing:|pnr_report: FAIL" "$out/summary.txt" 2>/dev/null | tail -n 1)
  bitstream=missing
  [ -f "$out/fjord_tpg_top.bit" ] && bitstream=present
  printf "%-6s %-6s %-10s %s\n" "$seed" "${status:-none}" "$bitstream" "${timing:-no summary}"
  if [ "$status" = 0 ] && [ "$timing" = "timing: all clocks met" ] && [ "$bitstream" = present ]; then
    met=$((met + 1))
    [ "$seed" = "$committed" ] && committed_met=1
  fi
done
echo "grade $speed: $met of 4 seeds met every clock, hold and crossing and packed"
# the committed seed must meet, and at least one of the other three
[ "$committed_met" = 1 ] && [ "$met" -ge 2 ]
