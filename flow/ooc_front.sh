#!/bin/sh
# Out-of-context synthesis, placement and routing of one lane of the core front
# (slot buffer read side, slot reader, decode, sort and stitching)
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_front
speed=${SPEED:-8}
mkdir -p "$out"

rtl="rtl/tpg_pkg.sv rtl/tpg_geometry_pkg.sv rtl/tpg_input_slots.sv rtl/tpg_slot_reader.sv"
rtl="$rtl rtl/tpg_decode.sv rtl/tpg_sort12.sv rtl/tpg_stitch.sv tb/front/tpg_front_lane.sv"

# -nowidelut as in the image synthesis, which also maps the wide selects to fewer LUT4s
yosys -q -l "$out/yosys.log" -p "
  read_slang $rtl --top tpg_front_lane
  synth_ecp5 -top tpg_front_lane -nowidelut -json $out/tpg_front_lane.json
  tee -q -o $out/synth_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/tpg_front_lane.json" --freq 64 --placer static --seed 1 --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" -q

echo "front lane out of context, grade $speed, target 64 MHz"
python3 flow/ooc_summary.py "$out"
