#!/usr/bin/env bash
# Synthesis of the whole image for the LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-${BUILD:-build}/synth}
mkdir -p "$out"
sources=$(sed -e 's/#.*//' rtl/files.f | xargs)
stamp="$out/synth.stamp"

if python3 tools/stamp.py check "$stamp" -e "$(yosys -V)" -- $sources rtl/tables/*.hex flow/synth.sh \
   && [ -f "$out/fjord_tpg_top.json" ]; then
  echo "synth: inputs unchanged, keeping $out/fjord_tpg_top.json"
  exit 0
fi

rm -f "$stamp"
yosys -q -l "$out/synth.log" \
  -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top fjord_tpg_top" \
  -p "synth_ecp5 -top fjord_tpg_top -nowidelut -json $out/fjord_tpg_top.json" \
  -p "tee -o $out/utilization.txt stat"
python3 tools/stamp.py write "$stamp" -e "$(yosys -V)" -- $sources rtl/tables/*.hex flow/synth.sh
sed -n "/cells/,/^$/p" "$out/utilization.txt"
