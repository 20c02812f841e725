#!/bin/sh
# Bridge testbench, built and run in $BUILD/host/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/host
mkdir -p "$out"

rtl="rtl/tpg_pkg.sv rtl/tpg_host_fifo.sv rtl/tpg_host_packets.sv rtl/tpg_reg_master.sv rtl/tpg_reg_target.sv
     rtl/tpg_host_regs.sv rtl/tpg_reset_stretch.sv"
flags="--binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O2 --top-module tb_host"

python3 tb/host/cases.py --out "$out/cases"

# the short build lowers the idle time of the packet engine, the other keeps the image's 60,000 clocks
for build in short default; do
  idle=""
  [ "$build" = short ] && idle="-GIDLE_CLOCKS=2000"
  verilator $flags $idle -Mdir "$out/tb_$build" -o tb_host $rtl tb/host/tb_host.sv > "$out/build_$build.log" 2>&1 ||
    { grep -m 20 "%Error" "$out/build_$build.log"; echo "tb_host ($build) did not build"; exit 1; }
done

python3 tb/host/run.py --out "$out" --jobs 3
