#!/bin/sh
# Timing block and receiver testbenches, built and run in $BUILD/rx/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/rx
mkdir -p "$out"

rtl="rtl/tpg_pkg.sv rtl/tpg_crossing_timer.sv rtl/tpg_timing.sv rtl/tpg_rx_pins.sv rtl/tpg_rx_pair.sv
     rtl/tpg_rx_search.sv rtl/tpg_rx_module.sv rtl/tpg_rx_counters.sv rtl/tpg_rx_links.sv rtl/tpg_rx_side.sv"
models="sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v"
flags="--binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2"

verilator $flags --top-module tb_timing -Mdir "$out/tb_timing" -o tb_timing \
  rtl/tpg_pkg.sv rtl/tpg_crossing_timer.sv rtl/tpg_timing.sv tb/rx/tb_timing.sv
verilator $flags --top-module tb_rx -Mdir "$out/tb_rx" -o tb_rx $rtl $models tb/rx/tb_rx.sv

"$out/tb_timing/tb_timing"

# Cases with their own arrival phases and skews (case:seed)
for run in main:1 main:2 reset:3 edges:4; do
  case=${run%%:*}
  seed=${run##*:}
  echo "case $case, seed $seed"
  python3 tb/rx/make_streams.py --case "$case" --seed "$seed" --out "$out/${case}_$seed"
  "$out/tb_rx/tb_rx" +case="$out/${case}_$seed"
done

# Each testbench must fail on a corrupted expected value
if "$out/tb_timing/tb_timing" +corrupt > "$out/corrupt_timing.txt" 2>&1; then
  echo "tb_timing passed with a corrupted expected value"
  exit 1
fi
if "$out/tb_rx/tb_rx" +case="$out/main_1" +corrupt > "$out/corrupt_rx.txt" 2>&1; then
  echo "tb_rx passed with a corrupted expected value"
  exit 1
fi
tail -n 3 "$out/corrupt_timing.txt" "$out/corrupt_rx.txt"
echo "both testbenches failed on a corrupted expected value, as they must"
