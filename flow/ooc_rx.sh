#!/bin/sh
# Out-of-context run of one receiver side without its pin layer, grade 8 unless SPEED is set
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_rx
speed=${SPEED:-8}
mkdir -p "$out"
rm -f "$out/synth_stat.txt" "$out/report.json" "$out/nextpnr.log"

rtl="rtl/tpg_pkg.sv rtl/tpg_crossing_timer.sv rtl/tpg_rx_pair.sv rtl/tpg_rx_search.sv
     rtl/tpg_rx_module.sv rtl/tpg_rx_counters.sv rtl/tpg_rx_links.sv"
yosys -q -l "$out/yosys.log" -p "read_slang $(echo $rtl) --top tpg_rx_links" \
  -p "synth_ecp5 -top tpg_rx_links -json $out/tpg_rx_links.json" \
  -p "tee -o $out/synth_stat.txt stat"

# 120 MHz with a third in hand
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/tpg_rx_links.json" --freq 160 --placer static --seed 1 --threads 2 \
  --timing-allow-fail --report "$out/report.json" --detailed-timing-report -l "$out/nextpnr.log" -q

echo "receivers out of context, grade $speed, target 160 MHz"
python3 flow/ooc_summary.py "$out"
