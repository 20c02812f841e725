#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of the cluster slots and merge
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-${BUILD:-build}/ooc_cluster}
mkdir -p "$out"

sources=(rtl/tpg_pkg.sv rtl/tpg_geometry_pkg.sv rtl/tpg_cluster_pkg.sv rtl/tpg_cluster_recip.sv
  rtl/tpg_cluster_delay.sv rtl/tpg_cluster_lane.sv rtl/tpg_cluster_slot.sv rtl/tpg_cluster_final.sv
  rtl/tpg_cluster.sv)

# -nowidelut keeps the shifters and selects in plain LUT4s, about 15% fewer of them.
yosys -q -l "$out/yosys.log" -p "read_slang ${sources[*]} --top tpg_cluster; \
  synth_ecp5 -nowidelut -top tpg_cluster -json $out/tpg_cluster.json; tee -o $out/cells.txt stat"

speed=${SPEED:-8}
freq=${FREQ:-64}
seed=${SEED:-1}
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/tpg_cluster.json" --freq "$freq" --placer static --router router1 --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" 2> /dev/null

echo "cluster out of context, grade $speed, seed $seed, target $freq MHz"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" "$out/cells.txt"
grep -E "Total LUT4s:|logic LUTs:|carry LUTs:|RAM LUTs:|RAMW LUTs:|Total DFFs:" "$out/nextpnr.log" | head -n 6
sed -n '/^Info: Routing complete/,$p' "$out/nextpnr.log" | grep -E "Max frequency for clock" | head -n 1
if ! grep -q "^Info: Routing complete" "$out/nextpnr.log"; then
  echo "ooc_cluster.sh: routing did not complete"
  exit 1
fi
