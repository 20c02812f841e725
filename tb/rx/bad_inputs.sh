#!/bin/bash
# Planted receiver faults and broken cases that the checks of tb_rx must catch, each with its message
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/rx
out=$build/bad_inputs
binary=$build/tb_rx/tb_rx
[ -x "$binary" ] || { echo "bad_inputs: no $binary, run tb/rx/run.sh first"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

sources="tpg_pkg tpg_crossing_timer tpg_timing tpg_rx_pins tpg_rx_pair tpg_rx_search tpg_rx_module tpg_rx_counters
         tpg_rx_links tpg_rx_side"
flags="--binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2"
failures=0

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

# Testbench on a copy of the receiver RTL with one line replaced
build_fault() {
    local name=$1 file=$2 original=$3 replacement=$4
    mkdir -p "$out/$name/rtl"
    for source in $sources; do
        cp "rtl/$source.sv" "$out/$name/rtl/"
    done
    if ! python3 - "$out/$name/rtl/$file" "$original" "$replacement" <<'EOF'
import sys
path, original, replacement = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: the line to replace occurs {text.count(original)} times")
open(path, "w").write(text.replace(original, replacement))
EOF
    then
        fail "$name: fault not planted"
        return 1
    fi
    local files=""
    for source in $sources; do
        files="$files $out/$name/rtl/$source.sv"
    done
    if ! verilator $flags --top-module tb_rx -Mdir "$out/$name/obj" -o tb_rx $files sim/ecp5/DELAYF.v \
            sim/ecp5/IDDRX2F.v tb/rx/tb_rx.sv > "$out/$name/build.log" 2>&1; then
        fail "$name: build failed, see $out/$name/build.log"
        return 1
    fi
}

# A run must fail and print the expected message
expect() {
    local name=$1 binary=$2 folder=$3 message=$4
    shift 4
    if "$binary" +case="$folder" "$@" > "$out/$name.log" 2>&1; then
        fail "$name: the run passed"
    elif ! grep -q "$message" "$out/$name.log"; then
        fail "$name: failed without '$message', see $out/$name.log"
    else
        echo "$name: $(grep -m 1 "$message" "$out/$name.log")"
    fi
}

# Case folder copied, then edited
copy_case() {
    rm -rf "${out:?}/$1"
    cp -r "$build/$2" "$out/$1"
}

edit_case() {
    local name=$1 file=$2 expression=$3
    cp "$out/$name/$file" "$out/$name/$file.before"
    sed -i "$expression" "$out/$name/$file"
    cmp -s "$out/$name/$file.before" "$out/$name/$file" && fail "$name: the edit of $file changed nothing"
    return 0
}

for run in retrain:6 reset:3 drift:5; do
    [ -f "$build/${run%%:*}_${run##*:}/case.txt" ] \
        || python3 tb/rx/make_streams.py --case "${run%%:*}" --seed "${run##*:}" --out "$build/${run%%:*}_${run##*:}"
done

# Planted RTL faults
if build_fault train_ignores_retrain tpg_rx_module.sv "if (request) begin" "if (1'b0) begin"; then
    expect train_ignores_retrain "$out/train_ignores_retrain/obj/tb_rx" "$build/retrain_6" \
        "no pair retrain after the link reset"
    expect train_ignores_retrain_search "$out/train_ignores_retrain/obj/tb_rx" "$build/retrain_6" \
        "is not back in the search two crossings after the link reset"
fi
if build_fault keeps_lock tpg_rx_module.sv \
        "      locked       <= 1'b0;
      frame_valid  <= 1'b0;
      retrain_wait <= 2'(RETRAIN_WAIT);
      pair_retrain <= 1'b1;" \
        "      frame_valid  <= 1'b0;
      retrain_wait <= 2'(RETRAIN_WAIT);
      pair_retrain <= 1'b1;"; then
    expect keeps_lock "$out/keeps_lock/obj/tb_rx" "$build/retrain_6" "is in lock two crossings after the retrain request"
fi
if build_fault check_never_fails tpg_rx_module.sv "if (check_failed) begin" "if (1'b0) begin"; then
    expect check_never_fails "$out/check_never_fails/obj/tb_rx" "$build/retrain_6" "locked although check frame"
fi
if build_fault deskew_wide tpg_rx_module.sv "localparam int MAX_SKEW     = 4;" "localparam int MAX_SKEW     = 7;"; then
    expect deskew_wide "$out/deskew_wide/obj/tb_rx" "$build/retrain_6" "locked although a pair lies beyond the deskew range"
fi
if build_fault pairs_never_lock tpg_rx_pair.sv "locked   <= set_locked && !retrain_pending;" "locked   <= 1'b0;"; then
    expect pairs_never_lock "$out/pairs_never_lock/obj/tb_rx" "$build/retrain_6" "never had its pairs locked and given back"
fi
if build_fault retrain_counted_in_training tpg_rx_module.sv "retrained <= state == LOCK && lose_lock;" \
        "retrained <= lose_lock;"; then
    expect retrain_counted_in_training "$out/retrain_counted_in_training/obj/tb_rx" "$build/retrain_6" \
        "without lock counted"
fi

# DELAYF models whose taps differ from what the testbench assumes, for tb/rx/scan_points.py
for model in "TAP_PS   = 25;:TAP_PS   = 28;:failed in crossing" "LAST_TAP = 127;:LAST_TAP = 100;:DELAYF at tap 100"; do
    IFS=: read -r original replacement message <<< "$model"
    name=delayf_${replacement%%;*}
    name=${name// /}
    name=${name//=/_}
    mkdir -p "$out/$name"
    sed "s/localparam integer $original/localparam integer $replacement/" sim/ecp5/DELAYF.v > "$out/$name/DELAYF.v"
    if cmp -s sim/ecp5/DELAYF.v "$out/$name/DELAYF.v"; then
        fail "$name: fault not planted"
    elif ! verilator $flags --top-module tb_rx -Mdir "$out/$name/obj" -o tb_rx rtl/tpg_pkg.sv rtl/tpg_crossing_timer.sv \
            rtl/tpg_timing.sv rtl/tpg_rx_pins.sv rtl/tpg_rx_pair.sv rtl/tpg_rx_search.sv rtl/tpg_rx_module.sv \
            rtl/tpg_rx_counters.sv rtl/tpg_rx_links.sv rtl/tpg_rx_side.sv "$out/$name/DELAYF.v" sim/ecp5/IDDRX2F.v \
            tb/rx/tb_rx.sv > "$out/$name/build.log" 2>&1; then
        fail "$name: build failed, see $out/$name/build.log"
    elif python3 tb/rx/scan_points.py --binary "$out/$name/obj/tb_rx" --main-seeds 2 --reset-seeds 0 \
            > "$out/$name.log" 2>&1; then
        fail "$name: scan_points.py passed"
    elif ! grep -q "$message" "$out/$name.log"; then
        fail "$name: scan_points.py failed without '$message', see $out/$name.log"
    else
        echo "$name: $(grep -m 1 "$message" "$out/$name.log")"
    fi
done

# Broken cases
copy_case link_reset_in_lock retrain_6
edit_case link_reset_in_lock stream.txt 's/^900 280 /900 283 /'
edit_case link_reset_in_lock case.txt 's/^link_reset_placed$/command 900 link_reset/'
expect link_reset_in_lock "$binary" "$out/link_reset_in_lock" "is already in lock at the link reset"
expect link_reset_in_lock_training "$binary" "$out/link_reset_in_lock" "met no training module"

copy_case link_reset_early reset_3
edit_case link_reset_early stream.txt 's/^798 283 /798 280 /; s/^40 280 /40 283 /'
edit_case link_reset_early case.txt 's/^command 798 link_reset/command 40 link_reset/'
expect link_reset_early "$binary" "$out/link_reset_early" "is not in lock at the link reset"

# Without its link reset the retrain case plants no check fault and sends no request in training
copy_case link_reset_lost retrain_6
edit_case link_reset_lost case.txt '/^link_reset_placed$/d'
expect link_reset_lost "$binary" "$out/link_reset_lost" "the link reset never reached the receivers"
expect link_reset_lost_check "$binary" "$out/link_reset_lost" "fault never met a check"
expect link_reset_lost_request "$binary" "$out/link_reset_lost" "module 1 never got its retrain request"

copy_case short_retrain retrain_6
edit_case short_retrain case.txt 's/^crossings 2000/crossings 505/'
expect short_retrain "$binary" "$out/short_retrain" "module 0 never got its retrain request"

copy_case short_drift drift_5
edit_case short_drift case.txt 's/^crossings 2000/crossings 1300/'
expect short_drift "$binary" "$out/short_drift" "the drift did not run to its end" +drift_ps=75

if [ $failures -ne 0 ]; then
    echo "bad inputs: $failures not caught as they must be"
    exit 1
fi
echo "bad inputs: every planted fault and broken case was caught with its message"
