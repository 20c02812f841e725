#!/bin/sh
# Out-of-context synthesis, placement and routing of the output framer with its slot buffer
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_framer
speed=${SPEED:-8}
mkdir -p "$out"
rm -f "$out/synth_stat.txt" "$out/report.json" "$out/nextpnr.log"

# -nowidelut as in the image synthesis
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/tpg_pkg.sv rtl/tpg_output_slots.sv rtl/tpg_framer.sv flow/ooc_tx.sv --top ooc_tx
  synth_ecp5 -top ooc_tx -nowidelut -json $out/ooc_tx.json
  tee -q -o $out/synth_stat.txt stat"

# The tx word clock is 100 MHz, so we ask for a third more. The core write
# clock only drives the block-RAM write port here.
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/ooc_tx.json" --freq 133 --placer static --seed 1 --threads 2 \
  --timing-allow-fail --report "$out/report.json" --detailed-timing-report -l "$out/nextpnr.log" -q

echo "framer and output slot buffer out of context, grade $speed, target 133 MHz"
python3 flow/ooc_summary.py "$out"
