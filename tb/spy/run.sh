#!/bin/sh
# Spy control testbench, built and run in $BUILD/spy/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/spy
mkdir -p "$out"

verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_spy \
  -Mdir "$out/tb_spy" -o tb_spy rtl/tpg_pkg.sv rtl/tpg_spy_input.sv rtl/tpg_spy_output.sv rtl/tpg_spy_host.sv \
  tb/spy/tb_spy.sv > "$out/build.log" 2>&1 ||
  { grep -m 20 "%Error" "$out/build.log"; echo "tb_spy did not build"; exit 1; }

"$out/tb_spy/tb_spy"

# The testbench must fail on a spoiled expected cause
if "$out/tb_spy/tb_spy" +corrupt > "$out/corrupt.txt" 2>&1; then
  echo "tb_spy passed with a spoiled expected cause"; exit 1
fi
grep -q "^FAIL command freeze: SPY_STATUS" "$out/corrupt.txt" || { tail -n 5 "$out/corrupt.txt"; echo "tb_spy did not report the spoiled cause"; exit 1; }
echo "spoiled expected cause was caught"
