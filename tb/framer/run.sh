#!/bin/sh
# Framer testbench, built and run in $BUILD/framer/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/framer
mkdir -p "$out"
export PYTHONPATH="$PWD/model"

python3 tb/framer/make_vectors.py --out "$out/vectors"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_framer -Mdir "$out/tb_framer" \
  -o tb_framer rtl/tpg_pkg.sv rtl/tpg_output_slots.sv rtl/tpg_framer.sv tb/framer/tb_framer.sv > "$out/build.log"

"$out/tb_framer/tb_framer" +vectors="$out/vectors/framer.txt"

# The testbench must fail on a corrupted expected value
if "$out/tb_framer/tb_framer" +vectors="$out/vectors/framer.txt" +corrupt > "$out/corrupt.txt" 2>&1; then
  echo "tb_framer passed with a corrupted expected value"; exit 1
fi
grep -q "FAIL" "$out/corrupt.txt" || { echo "tb_framer did not report the corrupted value"; exit 1; }
echo "corrupted expected value was caught"
