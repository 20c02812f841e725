#!/bin/sh
# Placement of the host FIFO on the bridge pins of the LPF, for the routed pin delays of the bridge budget
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/io_bridge
speed=${SPEED:-7}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/tpg_host_fifo.sv flow/io_bridge.sv --top io_bridge
  synth_ecp5 -top io_bridge -nowidelut -json $out/io_bridge.json"

grep usb constraints/fjord_tpg.lpf > "$out/io_bridge.lpf"
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$out/io_bridge.json" \
  --lpf "$out/io_bridge.lpf" --placer static --seed 1 --threads 2 --textcfg "$out/io_bridge.config" \
  -l "$out/nextpnr.log" -q

# the strobes must sit in their I/O cells
for pin in usb_rd_n usb_wr_n usb_oe_n; do
  grep -q "IOLOGIC component ${pin}_TRELLIS_FF_Q" "$out/nextpnr.log" || { echo "io_bridge: $pin not in its I/O cell"; exit 1; }
done
grep -E "Max delay|Max frequency" "$out/nextpnr.log" | tail -3
