#!/bin/sh
# Out-of-context synthesis, placement and routing of the host bridge and register bus modules
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_host
speed=${SPEED:-7}
mkdir -p "$out"

# module, clock it runs on in MHz with a third more; out of context there is
# no I/O cell to take a flip-flop
run() {
  module=$1
  freq=$2
  mkdir -p "$out/$module"
  yosys -q -l "$out/$module/yosys.log" -p "
    read_slang rtl/tpg_pkg.sv rtl/$module.sv --top $module
    attrmap -remove syn_useioff
    synth_ecp5 -top $module -nowidelut -json $out/$module/$module.json
    tee -q -o $out/$module/synth_stat.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
    --json "$out/$module/$module.json" --freq "$freq" --placer static --seed 1 --threads 2 \
    --report "$out/$module/report.json" -l "$out/$module/nextpnr.log" -q
  echo "$module out of context, grade $speed, target $freq MHz"
  python3 flow/ooc_summary.py "$out/$module"
}

# host clock 60 MHz
run tpg_host_fifo 80
run tpg_host_packets 80
run tpg_reg_master 80
run tpg_host_regs 80

# target side on the fastest target clock (rx, 120 MHz), stretcher on the reference
run tpg_reg_target 160
run tpg_reset_stretch 53
