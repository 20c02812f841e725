#!/usr/bin/env bash
# Histogram unit test: model vectors, Verilator build and run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${OUT:-${BUILD:-build}/histogram}
mkdir -p "$build"
export PYTHONPATH=$root/model

suites=(main low high)
for suite in "${suites[@]}"; do
  python3 "$root/tb/histogram/gen_vectors.py" --suite "$suite" --out "$build/$suite.txt"
done

# Where a short reset meets the pipeline depends on the gaps drawn, so the
# gaps suite runs at several generator seeds.
for seed in 1 2 3 4 5 6 7 8; do
  python3 "$root/tb/histogram/gen_vectors.py" --suite gaps --seed "$seed" --out "$build/gaps_$seed.txt"
  suites+=("gaps_$seed")
done

# The seed threshold written in turn between two values at every clock of
# the crossing schedule
for thresholds in 100,60000 400,3000; do
  python3 "$root/tb/histogram/gen_vectors.py" --suite threshold --thresholds "$thresholds" \
    --out "$build/threshold_${thresholds/,/_}.txt"
  suites+=("threshold_${thresholds/,/_}")
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_histogram -Mdir "$build/obj" -o tb_histogram \
  "$root/rtl/tpg_pkg.sv" "$root/rtl/tpg_geometry_pkg.sv" \
  "$root/rtl/tpg_histogram_bank.sv" "$root/rtl/tpg_histogram_maxima.sv" \
  "$root/rtl/tpg_histogram_rank.sv" "$root/rtl/tpg_histogram.sv" \
  "$root/tb/histogram/tb_histogram.sv" > "$build/verilator.log"

status=0
for suite in "${suites[@]}"; do
  if ! "$build/obj/tb_histogram" +vectors="$build/$suite.txt" > "$build/$suite.log" 2>&1; then
    status=1
    grep -m 20 "FAIL" "$build/$suite.log" || tail -n 5 "$build/$suite.log"
  fi
  grep "passed" "$build/$suite.log" || { echo "$suite: no result line"; status=1; }
done
if [ "$status" -ne 0 ]; then
  exit 1
fi

# The testbench must catch a single wrong bit in an expected seed
if "$build/obj/tb_histogram" +vectors="$build/main.txt" +corrupt=40 > "$build/corrupt.log" 2>&1; then
  echo "FAIL: a corrupted expected seed was not detected"
  exit 1
fi
grep -m1 "FAIL crossing 40" "$build/corrupt.log"
echo "corrupted expected seed detected"

# Nor may a crossing that matches neither threshold's seeds pass
if "$build/obj/tb_histogram" +vectors="$build/threshold_100_60000.txt" +corrupt=40 \
    > "$build/corrupt_threshold.log" 2>&1; then
  echo "FAIL: a crossing matching neither threshold was not detected"
  exit 1
fi
grep -m1 "FAIL crossing 40: seeds match neither" "$build/corrupt_threshold.log"
echo "crossing matching neither threshold detected"
