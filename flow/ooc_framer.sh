#!/bin/sh
# Out-of-context synthesis, placement and routing of the output framer
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_framer
speed=${SPEED:-8}
mkdir -p "$out"

# -nowidelut as in the image synthesis
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/tpg_pkg.sv rtl/tpg_framer.sv --top tpg_framer
  synth_ecp5 -top tpg_framer -nowidelut -json $out/tpg_framer.json
  tee -q -o $out/synth_stat.txt stat"

# the tx word clock is 100 MHz, so we ask for a third more
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/tpg_framer.json" --freq 133 --placer static --seed 1 --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" -q

echo "framer out of context, grade $speed, target 133 MHz"
python3 flow/ooc_summary.py "$out"
