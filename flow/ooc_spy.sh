#!/bin/sh
# Out-of-context synthesis, placement and routing of the spy buffers with their control
set -e
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ooc_spy
speed=${SPEED:-7}
mkdir -p "$out"

rtl="rtl/tpg_pkg.sv rtl/tpg_spy_input.sv rtl/tpg_spy_output.sv rtl/tpg_spy_host.sv"

# -nowidelut as in the image synthesis; each spy alone for its own figures
for unit in tpg_spy_input tpg_spy_output tpg_spy_host; do
  yosys -q -l "$out/yosys_$unit.log" -p "
    read_slang $rtl --top $unit
    synth_ecp5 -top $unit -nowidelut -json $out/$unit.json
    tee -q -o $out/synth_stat_$unit.txt stat"
done

# core 48 MHz and host 60 MHz, each asked a third faster
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clk", 64)
ctx.addClock("host_clk", 80)
PY

nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
  --json "$out/tpg_spy_host.json" --pre-pack "$out/clocks.py" --placer static --seed 1 --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" -q

echo "spy buffers out of context, grade $speed, targets core 64 MHz and host 80 MHz"
for unit in tpg_spy_input tpg_spy_output tpg_spy_host; do
  echo "$unit: $(grep -E '^ +[0-9]+ +(LUT4|CCU2C|DP16KD|TRELLIS_FF)$' "$out/synth_stat_$unit.txt" | awk '{printf "%s %s  ", $2, $1}')"
done
python3 flow/ooc_summary.py "$out"
