#!/bin/sh
# Out-of-context run of one receiver side without its pin layer, grade 8
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_rx
mkdir -p "$out"

rtl="rtl/tpg_pkg.sv rtl/tpg_crossing_timer.sv rtl/tpg_rx_pair.sv rtl/tpg_rx_search.sv
     rtl/tpg_rx_module.sv rtl/tpg_rx_counters.sv rtl/tpg_rx_links.sv"
yosys -q -l "$out/yosys.log" -p "read_slang $(echo $rtl) --top tpg_rx_links" \
  -p "synth_ecp5 -top tpg_rx_links -json $out/tpg_rx_links.json" \
  -p "tee -o $out/synth_stat.txt stat"

# 120 MHz with a third in hand
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/tpg_rx_links.json" --freq 160 --placer static --seed 1 --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log"

grep -A 12 "Device utilisation" "$out/nextpnr.log"
grep "Max frequency for clock" "$out/nextpnr.log" | tail -1
