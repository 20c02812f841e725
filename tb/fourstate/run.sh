#!/usr/bin/env bash
# Four-state start-up run of the image in Icarus
# Usage: tb/fourstate/run.sh [--files LIST] [--crossings N] [--out DIR] [--planted] [--unknown-memories]
set -uo pipefail
cd "$(dirname "$0")/../.."

file_list=rtl/files.f
crossings=100
build=${BUILD:-build}
out=$build/fourstate
planted=0
memories=configured
while [ $# -gt 0 ]; do
    case "$1" in
        --files) file_list=$2; shift ;;
        --crossings) crossings=$2; shift ;;
        --out) out=$2; shift ;;
        --planted) planted=1 ;;
        --unknown-memories) memories=unknown ;;
        *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "fourstate: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in yosys iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# Planted fault: a copy of the RTL loses the reset of the crossing timers'
# synced flag, which then stays unknown until the first strobe after reset.
if [ "$planted" = 1 ]; then
    out=$out/planted
    copy=$out/rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl/. "$copy/"
    timer=$copy/tpg_crossing_timer.sv
    grep -q "synced         <= 1'b0;" "$timer" || fail "planted fault: the reset of synced is not in $timer"
    sed -i "/synced         <= 1'b0;/d" "$timer"
    sed -e 's/#.*//' -e "s|^rtl/|$copy/|" rtl/files.f > "$out/files.f"
    file_list=$out/files.f
fi

[ -f "$file_list" ] || fail "no file list $file_list"
sources=$(sed -e 's/#.*//' "$file_list" | xargs)
mkdir -p "$out"

# RTL as plain Verilog: processes and hierarchy only, no technology mapping,
# so every register keeps its own reset or the lack of one.
start=$(date +%s)
yosys -q -l "$out/yosys.log" \
    -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top fjord_tpg_top" \
    -p "hierarchy -top fjord_tpg_top" \
    -p "proc" \
    -p "flatten" \
    -p "opt_clean" \
    -p "write_verilog -noattr $out/fjord_tpg_top_rtl.v" || fail "yosys could not convert the RTL, see $out/yosys.log"
echo "fourstate: RTL converted in $(( $(date +%s) - start )) s"

converted=$out/fjord_tpg_top_rtl.v

# Block and distributed RAM hold their configured contents from the end of
# configuration, zero unless initialised, but only the input and output slot
# buffers rely on that. Their readers take a slot as written when its flag and
# tag match, and an unknown tag would make the valid flags and tx data unknown.
# Every other RAM starts unknown, like the registers. The synthesized netlist
# tells which arrays became RAM.
if [ "$memories" = configured ]; then
    bash flow/synth.sh "$build/synth" > "$out/synth.txt" 2>&1 || fail "synthesis failed, see $out/synth.txt"
    python3 tb/fourstate/configured_memories.py "$build/synth/fjord_tpg_top.json" "$converted" "$out/fjord_tpg_top_configured.v" \
        --only input_slots --only output_slots || fail "cannot set the RAM contents"
    converted=$out/fjord_tpg_top_configured.v
fi

models="sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/ECLKSYNCB.v sim/ecp5/EHXPLLL.v sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX2F.v"
start=$(date +%s)
iverilog -g2012 -s tb_fourstate -o "$out/tb_fourstate.vvp" \
    "$converted" $models tb/fourstate/tb_fourstate.v > "$out/iverilog.log" 2>&1 \
    || { grep -i error "$out/iverilog.log" | head -20; fail "iverilog failed, see $out/iverilog.log"; }
echo "fourstate: compiled in $(( $(date +%s) - start )) s"

start=$(date +%s)
vvp -n "$out/tb_fourstate.vvp" +crossings="$crossings" > "$out/sim.log" 2>&1
status=$?
echo "fourstate: $crossings crossings simulated in $(( $(date +%s) - start )) s"
grep -E "^(FAIL|tb_fourstate)" "$out/sim.log" | head -40

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [ "$planted" = 1 ]; then
    if [ $status -ne 0 ] && [ -n "$result" ] && [ "${result#* passed, }" != "0 failed" ] \
       && grep -q "^FAIL core.synced" "$out/sim.log"; then
        echo "fourstate: the planted fault was caught"
        echo "1 passed, 0 failed"
        exit 0
    fi
    fail "the planted fault was not caught (exit $status, ${result:-no result line})"
fi
if [ $status -eq 0 ] && [ -n "$result" ] && [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" != 0 ]; then
    echo "$result"
    exit 0
fi
echo "fourstate: failed (exit $status), log in $out/sim.log"
echo "${result:-0 passed, 1 failed}"
exit 1
