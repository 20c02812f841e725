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

# BUILD register: the first 8 hex digits of a sha256 over the sources and tables
build_number=$(cat $sources rtl/tables/*.hex | sha256sum | cut -c1-8)
echo "synth: BUILD_NUMBER 32'h$build_number"

rm -f "$stamp"
yosys -q -l "$out/synth.log" \
  -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top fjord_tpg_top -G BUILD_NUMBER=32'h$build_number" \
  -p "synth_ecp5 -top fjord_tpg_top -nowidelut -json $out/fjord_tpg_top.json" \
  -p "tee -o $out/utilization.txt stat"
python3 tools/stamp.py write "$stamp" -e "$(yosys -V)" -- $sources rtl/tables/*.hex flow/synth.sh
sed -n "/cells/,/^$/p" "$out/utilization.txt"
