#!/bin/sh
# Out-of-context synthesis, placement and routing of one module sorter
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_sort
speed=${SPEED:-8}
freq=${FREQ:-64}
mkdir -p "$out"
rm -f "$out/synth_stat.txt" "$out/report.json" "$out/nextpnr.log"

# -nowidelut as in the image synthesis, which also maps the wide selects to fewer LUT4s
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/tpg_pkg.sv rtl/tpg_sort12.sv --top tpg_sort12
  synth_ecp5 -top tpg_sort12 -nowidelut -json $out/tpg_sort12.json
  tee -q -o $out/synth_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/tpg_sort12.json" --freq "$freq" --placer static --seed 1 --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" -q

echo "sort out of context, grade $speed, target $freq MHz"

# A cell type that the design does not use is missing from the table, so only
# the table's own total line is required.
grep -Eq "^ +[0-9]+ +cells$" "$out/synth_stat.txt" || { echo "ooc_sort.sh: no cell table in synth_stat.txt"; exit 1; }
for cell in LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4; do
  count=$(awk -v cell="$cell" '$2 == cell { print $1 }' "$out/synth_stat.txt")
  echo "yosys $cell ${count:-0}"
done

routed=$(sed -n '/^Info: Routing complete/,$p' "$out/nextpnr.log" | grep "Max frequency for clock" | head -n 1)
[ -n "$routed" ] || { echo "ooc_sort.sh: routing did not complete"; exit 1; }
echo "routed: ${routed#Info: }"

python3 flow/ooc_summary.py "$out"
