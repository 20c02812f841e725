#!/bin/sh
# Timing block and receiver testbenches, built and run in $BUILD/rx/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/rx
mkdir -p "$out"

# Drift either way after lock in the drift case (--drift PS), by default the
# largest that every seed of tb/rx/drift_sweep.py takes
drift=75
while [ $# -gt 0 ]; do
  case $1 in
    --drift) drift=$2; shift 2 ;;
    *) echo "run.sh: unknown option $1"; exit 2 ;;
  esac
done

rtl="rtl/tpg_pkg.sv rtl/tpg_crossing_timer.sv rtl/tpg_timing.sv rtl/tpg_rx_pins.sv rtl/tpg_rx_pair.sv
     rtl/tpg_rx_search.sv rtl/tpg_rx_module.sv rtl/tpg_rx_counters.sv rtl/tpg_rx_links.sv rtl/tpg_rx_side.sv"
models="sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v"
flags="--binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2"

verilator $flags --top-module tb_timing -Mdir "$out/tb_timing" -o tb_timing \
  rtl/tpg_pkg.sv rtl/tpg_crossing_timer.sv rtl/tpg_timing.sv tb/rx/tb_timing.sv
verilator $flags --top-module tb_rx -Mdir "$out/tb_rx" -o tb_rx $rtl $models tb/rx/tb_rx.sv

"$out/tb_timing/tb_timing"

# Cases with their own arrival phases and skews (case:seed)
for run in main:1 main:2 reset:3 edges:4 retrain:6 drift:5; do
  case=${run%%:*}
  seed=${run##*:}
  echo "case $case, seed $seed"
  python3 tb/rx/make_streams.py --case "$case" --seed "$seed" --out "$out/${case}_$seed"
  "$out/tb_rx/tb_rx" +case="$out/${case}_$seed" +drift_ps="$drift"
done

# Each testbench must fail on a corrupted expected value, and the drift case
# on a drift beyond half the passing range (641 ps with 400 ps of jitter)
if "$out/tb_timing/tb_timing" +corrupt > "$out/corrupt_timing.txt" 2>&1; then
  echo "tb_timing passed with a corrupted expected value"
  exit 1
fi
if "$out/tb_rx/tb_rx" +case="$out/main_1" +corrupt > "$out/corrupt_rx.txt" 2>&1; then
  echo "tb_rx passed with a corrupted expected value"
  exit 1
fi
if "$out/tb_rx/tb_rx" +case="$out/drift_5" +drift_ps=700 > "$out/drift_beyond.txt" 2>&1; then
  echo "tb_rx passed a drift of 700 ps"
  exit 1
fi
grep -q '^drift of 700 ps: CRC errors' "$out/drift_beyond.txt" || { echo "the 700 ps drift run failed for another reason"; exit 1; }
tail -n 3 "$out/corrupt_timing.txt" "$out/corrupt_rx.txt"
grep -E '^(drift of 700 ps: |FAIL)' "$out/drift_beyond.txt" | head -n 3
echo "both testbenches failed on a corrupted expected value, and tb_rx on a drift of 700 ps, as they must"
