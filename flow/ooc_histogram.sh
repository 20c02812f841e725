#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of the histogram and seeding unit
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/ooc_histogram
mkdir -p "$out"

sources="rtl/tpg_pkg.sv rtl/tpg_geometry_pkg.sv rtl/tpg_histogram_bank.sv \
  rtl/tpg_histogram_maxima.sv rtl/tpg_histogram_rank.sv rtl/tpg_histogram.sv"

# -nowidelut keeps the wide selects of the seeder and the ranking in plain LUT4s,
# which takes about a third fewer of them
yosys -q -l "$out/yosys.log" -p "read_slang $sources --top tpg_histogram;
  synth_ecp5 -nowidelut -top tpg_histogram -json $out/tpg_histogram.json;
  tee -q -o $out/cells.txt stat"

speed=${SPEED:-8}
freq=${FREQ:-64}
seed=${SEED:-1}
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/tpg_histogram.json" --freq "$freq" --placer static --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" -q

echo "histogram out of context, grade $speed, seed $seed, target $freq MHz"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" "$out/cells.txt"
python3 flow/ooc_summary.py "$out"
