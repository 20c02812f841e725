#!/bin/bash
# Short top-level run for CI: every case, single-domain resets, and a corrupted expectation that must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=$(ls -d tests/cases/top_*/ 2>/dev/null | grep -v '/top_reset_')
[ -n "$cases" ] || { echo "short.sh: no top-level cases in tests/cases"; exit 1; }
passed=0
failed=0

for case in $cases; do
  echo "== top $case"
  if bash tb/top/run.sh "$case"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# An rx reset needs the model's lines for every valid mask of its side, so it
# comes with its own case. A tx reset loses the frames that would leave during
# it, so it is placed where those frames are checked, late enough in its
# crossing that the frame in flight ends between the request and the reset,
# and in busy traffic, where that frame's last words are not zero.
for domain in ${RESET_DOMAINS:-core ref}; do
  echo "== top reset $domain"
  case $domain in
    rx_left|rx_right) arguments=(tests/cases/top_reset_$domain) ;;
    tx) arguments=(tests/cases/top_busy --reset tx:622:4:6) ;;
    *) arguments=(tests/cases/top_clean --reset "$domain:605") ;;
  esac
  if bash tb/top/run.sh "${arguments[@]}"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# a host reset alone must leave the data path untouched
echo "== top reset host"
if bash tb/top/run.sh tests/cases/top_clean --reset host:605; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

# a reference reset must not move the schedule that a later core reset reloads from
echo "== top reset ref, then core"
if bash tb/top/run.sh tests/cases/top_clean --reset ref:603 --reset core:608; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

echo "== top corrupted expectation, must fail"
if bash tb/top/run.sh tests/cases/top_clean --corrupt; then
  echo "short.sh: the corrupted word was not caught"
  failed=$((failed + 1))
else
  echo "short.sh: the corrupted word was caught"
  passed=$((passed + 1))
fi

# data edges seen 0.7 ns off the forwarded clock's edges must fail the alignment check
echo "== top data edges moved by 0.7 ns, must fail"
log=${BUILD:-build}/top/tx_edge_offset.txt
if bash tb/top/run.sh tests/cases/top_clean --plusarg tx_edge_offset=700 > "$log" 2>&1; then
  echo "short.sh: the run with tx_edge_offset=700 passed"
  failed=$((failed + 1))
elif grep -q '^FAIL tx clock alignment: ' "$log"; then
  grep '^FAIL tx clock alignment: ' "$log"
  passed=$((passed + 1))
else
  tail -n 5 "$log"
  echo "short.sh: the run failed, but not on the alignment check"
  failed=$((failed + 1))
fi

# a lock bound below the case's own lock time must fail on the bound
echo "== top lock bound at crossing 150, must fail"
mkdir -p "${BUILD:-build}/top"
log=${BUILD:-build}/top/lock_bound.txt
if bash tb/top/run.sh tests/cases/top_clean --plusarg lock_by=150 > "$log" 2>&1; then
  echo "short.sh: the run with lock_by=150 passed"
  failed=$((failed + 1))
elif grep -q '^FAIL lock: ' "$log"; then
  grep '^FAIL lock: ' "$log"
  echo "short.sh: the lock bound was caught"
  passed=$((passed + 1))
else
  tail -n 5 "$log"
  echo "short.sh: the run failed, but not on the lock bound"
  failed=$((failed + 1))
fi

# Each kind of bridge check must fail on a spoiled expectation. The check runs
# again on the answers of the passing run, so no simulation is repeated.
for pair in registers:register register_resets:sweep table_update:deferred spy_freeze:input_spy \
    spy_freeze:output_spy spy_frames:output_spy playback:playback; do
  name=${pair%%:*}
  kind=${pair#*:}
  run=${BUILD:-build}/top/run/top_$name
  echo "== top_$name with a spoiled $kind expectation, must fail"
  if [ ! -f "$run/answers.txt" ]; then
    echo "short.sh: no answers of top_$name to check again"
    failed=$((failed + 1))
  elif PYTHONPATH=model:host python3 tb/top/host_check.py "tests/cases/top_$name" "$run" --corrupt "$kind" \
      > "$run/corrupt_$kind.log" 2>&1; then
    echo "short.sh: the spoiled $kind expectation of top_$name was not caught"
    failed=$((failed + 1))
  elif grep -q "^FAIL $kind: " "$run/corrupt_$kind.log"; then
    grep -m 1 "^FAIL $kind: " "$run/corrupt_$kind.log"
    passed=$((passed + 1))
  else
    tail -n 3 "$run/corrupt_$kind.log"
    echo "short.sh: the check failed, but not on the spoiled $kind expectation"
    failed=$((failed + 1))
  fi
done

# Each bridge pin check must fail on a planted fault: a read strobe without
# output enable, both sides driving usb_data, outputs that reach the chip too
# late for its 8 ns setup, and a clock so late that the image samples the
# chip's data in its invalid window.
for fault in bridge_fault=strobe:"bridge strobes" bridge_fault=contention:"bridge contention" \
    output_delay=5000:"bridge setup" insertion_delay=12000:"answer|register"; do
  plusarg=${fault%%:*}
  kind=${fault#*:}
  log=${BUILD:-build}/top/fault_${plusarg%%=*}_${plusarg#*=}.txt
  echo "== top_table_update with $plusarg, must fail"
  if bash tb/top/run.sh tests/cases/top_table_update --plusarg "$plusarg" > "$log" 2>&1; then
    echo "short.sh: the run with $plusarg passed"
    failed=$((failed + 1))
  elif grep -qE "^FAIL ($kind): " "$log"; then
    grep -m 1 -E "^FAIL ($kind): " "$log"
    passed=$((passed + 1))
  else
    tail -n 5 "$log"
    echo "short.sh: the run with $plusarg failed, but not on $kind"
    failed=$((failed + 1))
  fi
done

# A core reset five crossings after a crossing zero: its not-delivered frames
# include crossings before the zero, which keep their old crossing numbers.
echo "== top_crossing_zero with a core reset at crossing 625"
if bash tb/top/run.sh tests/cases/top_crossing_zero --reset core:625; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
