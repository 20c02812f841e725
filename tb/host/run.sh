#!/bin/sh
# Bridge testbench, built and run in $BUILD/host/
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/host
mkdir -p "$out"

rtl="rtl/tpg_pkg.sv rtl/tpg_host_fifo.sv rtl/tpg_host_packets.sv rtl/tpg_reg_master.sv rtl/tpg_reg_target.sv
     rtl/tpg_host_regs.sv rtl/tpg_reset_stretch.sv"
flags="--binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_host"

python3 tb/host/cases.py --out "$out/cases"

verilator $flags -GIDLE_CLOCKS=2000 -Mdir "$out/tb_short" -o tb_host $rtl tb/host/tb_host.sv > "$out/build_short.log"
verilator $flags -Mdir "$out/tb_default" -o tb_host $rtl tb/host/tb_host.sv > "$out/build_default.log"

python3 tb/host/run.py --out "$out" --jobs 3
