#!/bin/bash
# Usage: tb/top/powerup.sh [--case DIR] [--timeout SECONDS] SEED...
# Runs the power-up case once per seed with every flip-flop and RAM of the model
# starting from that seed, then two runs that must fail.

set -u

usage() {
    sed -n '2p' "$0" | sed 's/^# //' >&2
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/tests/cases/top_powerup
timeout_seconds=900
seeds=()
while [ $# -gt 0 ]; do
    case "$1" in
        --case) [ $# -ge 2 ] || usage; case_dir=$2; shift ;;
        --timeout) [ $# -ge 2 ] || usage; timeout_seconds=$2; shift ;;
        -h|--help) usage ;;
        -*) echo "powerup.sh: unknown option $1" >&2; usage ;;
        *) [[ "$1" =~ ^[1-9][0-9]*$ ]] || { echo "powerup.sh: seed $1 is not a positive integer" >&2; exit 2; }
           seeds+=("$1") ;;
    esac
    shift
done
[ ${#seeds[@]} -gt 0 ] || usage

for tool in verilator python3 timeout flock cmp; do
    command -v "$tool" >/dev/null || { echo "powerup.sh: $tool not found" >&2; exit 1; }
done
[ -d "$case_dir" ] || { echo "powerup.sh: no case folder $case_dir" >&2; exit 1; }
case_dir=$(cd "$case_dir" && pwd)
cd "$root" || exit 1
for file in case.json stream.txt expected.txt calib.hex geometry.hex host.json; do
    [ -f "$case_dir/$file" ] || { echo "powerup.sh: $case_dir has no $file" >&2; exit 1; }
done

# The image loads its tables from rtl/tables, and the case must expect the same.
for table in calib geometry; do
    image_table=rtl/tables/${table}_default.hex
    if ! cmp -s <(grep -v '^//' "$image_table" | tr A-F a-f) <(grep -v '^//' "$case_dir/$table.hex" | tr A-F a-f); then
        echo "powerup.sh: $case_dir/$table.hex differs from $image_table" >&2
        exit 1
    fi
done

# Build
# --x-initial unique lets the seed fill every variable that has no initial
# value, and --x-assign unique does the same for every X the RTL assigns.
sources=(-f rtl/files.f)
for model in sim/ecp5/*.v; do
    grep -qF "$model" rtl/files.f || sources+=("$model")
done
obj=${BUILD:-build}/top/obj_powerup
mkdir -p "$obj"
start=$(date +%s)
(
    flock 9
    verilator --binary --timing --top-module tb_top --timescale 1ps/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --x-initial unique --x-assign unique -DPOWERUP \
        --build-jobs 2 -Mdir "$obj" -o Vtb_top \
        "${sources[@]}" tb/top/tb_top.sv > "$obj/build.log" 2>&1
) 9> "$obj/.lock"
status=$?
if [ $status -ne 0 ] || [ ! -x "$obj/Vtb_top" ]; then
    grep -E '%Error|error:' "$obj/build.log" | head -20 >&2
    echo "powerup.sh: build failed, see $obj/build.log" >&2
    exit 1
fi
echo "powerup.sh: model built in $(( $(date +%s) - start )) s"

runs=$(realpath -m "${BUILD:-build}/top/run/powerup")
mkdir -p "$runs"
python3 tb/top/case_config.py "$case_dir" "$runs/case.cfg" --host "$runs/host.cfg" > "$runs/case_config.log" 2>&1 || {
    cat "$runs/case_config.log"
    exit 1
}
groups=$(python3 -c 'import json, sys
print(sum(len(c["groups"]) for c in json.load(open(sys.argv[1]))["checks"] if c["kind"] == "powerup"))' \
    "$case_dir/host.json") || exit 1
[ "$groups" -gt 0 ] || { echo "powerup.sh: $case_dir/host.json has no power-up reads" >&2; exit 1; }

passed=0
failed=0

simulate() {
    local run=$1
    shift
    mkdir -p "$run"
    rm -f "$run/answers.txt" "$run/frames.txt" "$run/sim.log" "$run/host_check.log"
    timeout "$timeout_seconds" "$obj/Vtb_top" +verilator+quiet "$@" +config="$runs/case.cfg" \
        +stream="$case_dir/stream.txt" +expected="$case_dir/expected.txt" +frames="$run/frames.txt" \
        +host="$runs/host.cfg" +answers="$run/answers.txt" > "$run/sim.log" 2>&1
}

# A seed passes only when the simulation reached its summary with no failure,
# the start was random and the power-on flags were checked, and every group of
# power-up reads was checked in full.
for seed in "${seeds[@]}"; do
    run=$runs/seed_$seed
    echo "== power-up seed $seed"
    start=$(date +%s)
    simulate "$run" +verilator+rand+reset+2 +verilator+seed+"$seed"
    status=$?
    grep -E '^(FAIL|tb_top: (power-|configured))' "$run/sim.log" | head -30
    [ $status -eq 124 ] && echo "powerup.sh: seed $seed stopped after $timeout_seconds s"
    problems=()
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/sim.log" | tail -1)
    [ -n "$result" ] || problems+=("the simulation ended without its summary (exit $status)")
    [ -n "$result" ] && { [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" != 0 ] && [ $status -eq 0 ]; } \
        || problems+=("simulation: ${result:-no result}")
    grep -q '^tb_top: power-up words' "$run/sim.log" || problems+=("no power-up words were sampled")
    grep -q '^tb_top: power-on flags' "$run/sim.log" || problems+=("the power-on flags were not checked")
    if [ -n "$result" ] && [ -f "$run/answers.txt" ]; then
        PYTHONPATH="$root/model:$root/host" python3 tb/top/host_check.py "$case_dir" "$run" > "$run/host_check.log" 2>&1
        host_status=$?
        grep -E '^(FAIL|host_check: power-up)' "$run/host_check.log" | head -40
        host_result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/host_check.log" | tail -1)
        [ $host_status -eq 0 ] && [ "${host_result#* passed, }" = "0 failed" ] \
            || problems+=("host check: ${host_result:-no result} (exit $host_status)")
        complete=$(grep -cE '^host_check: power-up .*: ([0-9]+) of \1 as after configuration$' "$run/host_check.log")
        [ "$complete" -eq "$groups" ] || problems+=("$complete of $groups groups of power-up reads checked in full")
    else
        problems+=("no bridge answers to check")
    fi
    if [ ${#problems[@]} -eq 0 ]; then
        echo "powerup.sh: seed $seed passed in $(( $(date +%s) - start )) s ($result in the testbench, $host_result in the host check)"
        passed=$((passed + 1))
    else
        printf 'powerup.sh: seed %s failed: %s\n' "$seed" "${problems[0]}"
        printf '  also: %s\n' "${problems[@]:1}"
        echo "  logs in $run"
        failed=$((failed + 1))
    fi
done

# A model started from zeros must stop at once, because its start is not random.
echo "== power-up with a zero start, must fail"
run=$runs/zero_start
simulate "$run" +verilator+rand+reset+0
if grep -q 'the start is not random' "$run/sim.log"; then
    echo "powerup.sh: the zero start was caught"
    passed=$((passed + 1))
else
    tail -n 5 "$run/sim.log"
    echo "powerup.sh: the zero start was not caught"
    failed=$((failed + 1))
fi

# A spoiled power-up expectation must fail the check again on answers that passed
first=""
for seed in "${seeds[@]}"; do
    if [ -f "$runs/seed_$seed/host_check.log" ] && grep -qx '[0-9]* passed, 0 failed' "$runs/seed_$seed/host_check.log"; then
        first=$seed
        break
    fi
done
echo "== power-up answers with a spoiled expectation, must fail"
if [ -z "$first" ]; then
    echo "powerup.sh: no seed passed the host check, so nothing to spoil"
    failed=$((failed + 1))
elif PYTHONPATH="$root/model:$root/host" python3 tb/top/host_check.py "$case_dir" "$runs/seed_$first" --corrupt powerup \
        > "$runs/seed_$first/corrupt_powerup.log" 2>&1; then
    echo "powerup.sh: the spoiled expectation passed on seed $first"
    failed=$((failed + 1))
elif grep -q '^FAIL powerup: ' "$runs/seed_$first/corrupt_powerup.log"; then
    grep -m 1 '^FAIL powerup: ' "$runs/seed_$first/corrupt_powerup.log"
    passed=$((passed + 1))
else
    tail -n 3 "$runs/seed_$first/corrupt_powerup.log"
    echo "powerup.sh: the check failed, but not on the spoiled power-up expectation"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
