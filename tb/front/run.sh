#!/bin/sh
# Core front testbenches (slot reader, decode, sort, stitching, tables), built and run in $BUILD/front/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/front
mkdir -p "$out"
export PYTHONPATH="$PWD/model"

flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2"
lane="rtl/tpg_pkg.sv rtl/tpg_geometry_pkg.sv rtl/tpg_input_slots.sv rtl/tpg_slot_reader.sv"
lane="$lane rtl/tpg_decode.sv rtl/tpg_sort12.sv rtl/tpg_stitch.sv"

for unit in reader decode sort stitch tables; do
  python3 tb/front/make_vectors.py "$unit" --out "$out/vectors"
done

verilator $flags --top-module tb_slot_reader -Mdir "$out/tb_slot_reader" -o tb_slot_reader \
  rtl/tpg_pkg.sv rtl/tpg_input_slots.sv rtl/tpg_slot_reader.sv tb/front/tb_slot_reader.sv
verilator $flags --top-module tb_decode -Mdir "$out/tb_decode" -o tb_decode \
  rtl/tpg_pkg.sv rtl/tpg_decode.sv tb/front/tb_decode.sv
verilator $flags --top-module tb_sort12 -Mdir "$out/tb_sort12" -o tb_sort12 \
  rtl/tpg_pkg.sv rtl/tpg_sort12.sv tb/front/tb_sort12.sv
verilator $flags --top-module tb_stitch -Mdir "$out/tb_stitch" -o tb_stitch \
  rtl/tpg_pkg.sv rtl/tpg_geometry_pkg.sv rtl/tpg_stitch.sv tb/front/tb_stitch.sv
verilator $flags --top-module tb_tables -Mdir "$out/tb_tables" -o tb_tables \
  -GCAL_INIT_FILE="\"$out/vectors/tables_calib.hex\"" -GGEO_INIT_FILE="\"$out/vectors/tables_geometry.hex\"" \
  $lane rtl/tpg_tables.sv tb/front/tpg_front_lane.sv tb/front/tb_tables.sv

"$out/tb_slot_reader/tb_slot_reader" +vectors="$out/vectors/reader.txt"
"$out/tb_decode/tb_decode" +vectors="$out/vectors"
"$out/tb_sort12/tb_sort12" +vectors="$out/vectors/sort.txt"
"$out/tb_stitch/tb_stitch" +vectors="$out/vectors"
"$out/tb_tables/tb_tables" +vectors="$out/vectors/tables.txt"

# Each testbench must fail on a corrupted expected value
for run in "tb_slot_reader +vectors=$out/vectors/reader.txt" "tb_decode +vectors=$out/vectors" \
           "tb_sort12 +vectors=$out/vectors/sort.txt" "tb_stitch +vectors=$out/vectors" \
           "tb_tables +vectors=$out/vectors/tables.txt"; do
  bench=${run%% *}
  if "$out/$bench/$bench" ${run#* } +corrupt > "$out/corrupt_$bench.txt" 2>&1; then
    echo "$bench passed with a corrupted expected value"; exit 1
  fi
  grep -q "FAIL" "$out/corrupt_$bench.txt" || { echo "$bench did not report the corrupted value"; exit 1; }
done
echo "corrupted expected values were caught"
