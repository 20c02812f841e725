#!/bin/bash
# Usage: tb/top/run.sh CASE_DIR [--corrupt] [--corrupt-host KIND] [--reset DOMAIN:CROSSING[:CLOCKS[:PHASE]]]...
#        [--files LIST] [--trace] [--timeout SECONDS] [--plusarg NAME[=VALUE]]...
#
# Besides the model's case fields, case.json may carry these testbench fields:
#   modules[m].drift_shape       "sine" (default) or "triangle"
#   events[] reset               {"type": "reset", "domain": ref|rx_left|rx_right|core|tx|host,
#                                 "crossing": k, "clocks": n, "phase": p (0 to 9, default 0)}
#                                asserts the domain's reset request from p reference clocks after
#                                phase 0 of crossing k (on the falling edge) for n reference clocks
#   not_delivered_allowed        [[k1, k2], ...] crossings that may arrive as not-delivered frames,
#                                at least one of them must, and those that do form one run
#   missing_allowed              [[k1, k2], ...] the same for frames that never arrive (tx reset)
#   uncertain[i].order           "AB" (default, invalid then valid), "BA" (valid then invalid) or
#                                "BAB" (valid, then one invalid run that starts by crossing
#                                uncertain[i].invalid_by and ends inside the window, then valid)
# Inside uncertain windows expected.txt may hold any number of lines per crossing, one per valid
# mask, and the line whose header valid mask matches the received header is checked. An rx reset
# event needs a BAB window for each module of its side.
#   check_to                     last crossing whose output is checked (default the last one)
#   bc0_again                    a later crossing zero: bx counts from 0 at this crossing, and
#                                stream.txt carries its command two crossings before
#   deferred                     [[k1, k2], ...] crossings whose words tb/top/host_check.py compares
#                                after the run, from the frame log
#   host_clock                   {"ppm", "drift_ns", "drift_period", "drift_shape", "insertion_ns",
#                                 "output_ns", "input_ns"} usb_clk against the reference, and the
#                                image's clock insertion, output and input delays
#   host_stall                   {"rx_per_mille", "rx_longest", "tx_per_mille", "tx_longest", "seed"}
#                                chance per CLKOUT edge that the host stalls a FIFO direction, and the
#                                longest stall in clocks
# A case with host.json sends its packets through the bridge model, and tb/top/host_check.py checks
# every answer after the run. --corrupt-host KIND spoils one expectation of that kind, which must fail.
# Plusargs insertion_delay=PS and output_delay=PS override the case's bridge timing, and
# bridge_fault=strobe or bridge_fault=contention plants a fault on the bridge pins, and
# tx_edge_offset=PS moves the data edges that the tx alignment check sees.
# --reset adds a ref, core, tx or host reset event with allowances from the latency budget.
# --files replaces rtl/files.f and the sim/ecp5 models with another file list.
# With COVERAGE_DIR set, a separate model is built with line coverage, and the data of every
# passing run is kept in that folder.

set -u

usage() {
    sed -n '2,3p' "$0" | sed 's/^# //' >&2
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)

case_dir=""
corrupt=0
corrupt_host=""
trace=0
timeout_seconds=900
file_list=""
resets=()
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --corrupt) corrupt=1 ;;
        --corrupt-host) [ $# -ge 2 ] || usage; corrupt_host=$2; shift ;;
        --trace) trace=1 ;;
        --reset) [ $# -ge 2 ] || usage; resets+=(--reset "$2"); shift ;;
        --files) [ $# -ge 2 ] || usage; file_list=$2; shift ;;
        --timeout) [ $# -ge 2 ] || usage; timeout_seconds=$2; shift ;;
        --plusarg) [ $# -ge 2 ] || usage; extra+=("+$2"); shift ;;
        -h|--help) usage ;;
        -*) echo "run.sh: unknown option $1" >&2; usage ;;
        *) [ -z "$case_dir" ] || usage; case_dir=$1 ;;
    esac
    shift
done
[ -n "$case_dir" ] || usage
if [ -n "$file_list" ]; then
    [ -f "$file_list" ] || { echo "run.sh: no file list $file_list" >&2; exit 1; }
    file_list=$(realpath --relative-to="$root" "$file_list")
fi

for tool in verilator python3 timeout flock cmp; do
    if ! command -v "$tool" >/dev/null; then
        echo "run.sh: $tool not found" >&2
        exit 1
    fi
done
if [ ! -d "$case_dir" ]; then
    echo "run.sh: no case folder $case_dir" >&2
    exit 1
fi
case_dir=$(cd "$case_dir" && pwd)
cd "$root" || exit 1
for file in case.json stream.txt expected.txt calib.hex geometry.hex; do
    if [ ! -f "$case_dir/$file" ]; then
        echo "run.sh: $case_dir has no $file" >&2
        exit 1
    fi
done

# Sources
if [ -n "$file_list" ]; then
    sources=(-f "$file_list")
else
    file_list=rtl/files.f
    [ -f "$file_list" ] || { echo "run.sh: no file list $file_list" >&2; exit 1; }
    sources=(-f "$file_list")
    models=(sim/ecp5/*.v)
    [ -f "${models[0]}" ] || { echo "run.sh: no ECP5 models in sim/ecp5" >&2; exit 1; }
    for model in "${models[@]}"; do
        grep -qF "$model" "$file_list" || sources+=("$model")
    done

    # The image loads its tables from rtl/tables at start-up, so a case
    # with other tables cannot be checked against it.
    for table in calib geometry; do
        image_table=rtl/tables/${table}_default.hex
        [ -f "$image_table" ] || { echo "run.sh: no $image_table" >&2; exit 1; }
        if ! cmp -s <(grep -v '^//' "$image_table" | tr A-F a-f) <(grep -v '^//' "$case_dir/$table.hex" | tr A-F a-f); then
            echo "run.sh: $case_dir/$table.hex differs from $image_table, which the image loads" >&2
            exit 1
        fi
    done
fi

# Build
variant=$(echo "$file_list" | tr '/.' '__')
defines=()
if [ "$trace" = 1 ]; then
    variant=${variant}_trace
    defines=(--trace-fst -DTRACE)
fi
if [ -n "${COVERAGE_DIR:-}" ]; then
    variant=${variant}_coverage
    defines+=(--coverage-line)
fi
obj=${BUILD:-build}/top/obj_$variant
mkdir -p "$obj"
(
    flock 9
    verilator --binary --timing --top-module tb_top --timescale 1ps/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --build-jobs 2 -Mdir "$obj" -o Vtb_top "${defines[@]}" \
        "${sources[@]}" tb/top/tb_top.sv > "$obj/build.log" 2>&1
) 9> "$obj/.lock"
status=$?
if [ $status -ne 0 ] || [ ! -x "$obj/Vtb_top" ]; then
    grep -E '%Error|error:' "$obj/build.log" | head -20 >&2
    echo "run.sh: build failed, see $obj/build.log" >&2
    exit 1
fi

# Case
name=$(basename "$case_dir")
[ "$corrupt" = 1 ] && name=$name-corrupt
[ -n "$corrupt_host" ] && name=$name-corrupt-$corrupt_host
[ ${#resets[@]} -gt 0 ] && name=$name-reset
[ ${#extra[@]} -gt 0 ] && name=$name-plusargs
run=$(realpath -m "${BUILD:-build}/top/run/$name")
mkdir -p "$run"
host=()
if [ -f "$case_dir/host.json" ]; then
    host=(--host "$run/host.cfg")
elif [ -n "$corrupt_host" ]; then
    echo "run.sh: $case_dir has no host.json to corrupt" >&2
    exit 1
fi
rm -f "$run/answers.txt" "$run/frames.txt"
python3 tb/top/case_config.py "$case_dir" "$run/case.cfg" "${resets[@]}" "${host[@]}" || exit 1
crossings=$(awk '$1 == "crossings" { print $2 }' "$run/case.cfg")

# Run
plusargs=(+verilator+quiet +config="$run/case.cfg" +stream="$case_dir/stream.txt" +expected="$case_dir/expected.txt")
[ "$corrupt" = 1 ] && plusargs+=(+corrupt)
plusargs+=(+frames="$run/frames.txt")
[ ${#host[@]} -gt 0 ] && plusargs+=(+host="$run/host.cfg" +answers="$run/answers.txt")
[ "$trace" = 1 ] && plusargs+=(+trace="$run/tb_top.fst")
plusargs+=("${extra[@]}")
if [ -n "${COVERAGE_DIR:-}" ]; then
    rm -f "$run/coverage.dat"
    plusargs+=(+verilator+coverage+file+"$run/coverage.dat")
fi
start=$(date +%s.%N)
timeout "$timeout_seconds" "$obj/Vtb_top" "${plusargs[@]}" > "$run/sim.log" 2>&1
status=$?
finish=$(date +%s.%N)
grep -E '^(FAIL|tb_top|  word)' "$run/sim.log" | head -60
[ $status -eq 124 ] && echo "run.sh: simulation stopped after $timeout_seconds s"
awk -v n="$crossings" -v a="$start" -v b="$finish" \
    'BEGIN { printf "run.sh: %d crossings in %.1f s, %.1f crossings/s\n", n, b - a, n / (b - a) }'

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/sim.log" | tail -1)

# Answers of the bridge and the deferred crossings, once the simulation has run to its end
if [ ${#host[@]} -gt 0 ] && [ -n "$result" ] && [ -f "$run/answers.txt" ]; then
    check=(python3 tb/top/host_check.py "$case_dir" "$run")
    [ -n "$corrupt_host" ] && check+=(--corrupt "$corrupt_host")
    PYTHONPATH="$root/model:$root/host" "${check[@]}" > "$run/host_check.log" 2>&1
    host_status=$?
    grep -E '^(FAIL|host_check)' "$run/host_check.log" | head -40
    host_result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/host_check.log" | tail -1)
    if [ $host_status -ne 0 ] || [ -z "$host_result" ]; then
        echo "run.sh: host check failed (exit $host_status), log in $run/host_check.log"
        [ -n "$host_result" ] || tail -n 5 "$run/host_check.log"
        status=1
        host_result=${host_result:-0 passed, 1 failed}
    fi
    sim_passed=${result%% *}
    sim_failed=${result#* passed, }
    sim_failed=${sim_failed%% *}
    host_passed=${host_result%% *}
    host_failed=${host_result#* passed, }
    host_failed=${host_failed%% *}
    result="$((sim_passed + host_passed)) passed, $((sim_failed + host_failed)) failed"
fi

if [ $status -eq 0 ] && [ -n "$result" ] && [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" != 0 ]; then
    if [ -n "${COVERAGE_DIR:-}" ]; then
        if [ ! -s "$run/coverage.dat" ]; then
            echo "run.sh: the coverage build wrote no data to $run/coverage.dat"
            echo "0 passed, 1 failed"
            exit 1
        fi
        if ! { mkdir -p "$COVERAGE_DIR" && mv "$run/coverage.dat" "$(mktemp -p "$COVERAGE_DIR" --suffix=.dat "$name.XXXXXX")"; }; then
            echo "run.sh: cannot keep the coverage data in $COVERAGE_DIR"
            echo "0 passed, 1 failed"
            exit 1
        fi
    fi
    echo "$result"
    exit 0
fi
echo "run.sh: case $case_dir failed (exit $status), log in $run/sim.log"
echo "${result:-0 passed, 1 failed}"
exit 1
