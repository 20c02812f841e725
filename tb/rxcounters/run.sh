#!/bin/sh
# rx link counter testbench, built and run in $BUILD/rxcounters/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/rxcounters
mkdir -p "$out"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-DECLFILENAME --x-initial unique \
  --top-module tb_rx_counters -Mdir "$out/obj" -o tb_rx_counters \
  rtl/tpg_rx_counters.sv tb/rxcounters/tb_rx_counters.sv > "$out/build.log" 2>&1 ||
  { grep -m 20 "%Error" "$out/build.log"; echo "tb_rx_counters did not build"; exit 1; }

# RAM and flip-flops start arbitrary, from a different seed in each run
for seed in 1 2 3 4; do
  echo "seed $seed"
  "$out/obj/tb_rx_counters" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$seed | tee "$out/seed_$seed.log"
  grep -q "^[0-9]* passed, 0 failed$" "$out/seed_$seed.log"
done
echo "4 seeds passed"
